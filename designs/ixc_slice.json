{
  "top": "ixc_slice",
  "files": [
    "rtl/slice/ixc_slice_pkg.sv",
    "rtl/common/ixc_sram_node.sv",
    "rtl/common/ixc_sram_range.sv",
    "rtl/common/ixc_sram_tag.sv",
    "rtl/common/ixc_sram_policy.sv",
    "rtl/common/ixc_sram_ctx.sv",
    "rtl/common/ixc_icg.sv",
    "rtl/common/ixc_sync.sv",
    "rtl/slice/ixc_policy.sv",
    "rtl/slice/ixc_tag_store.sv",
    "rtl/slice/ixc_probe_path.sv",
    "rtl/slice/ixc_ctx_state.sv",
    "rtl/slice/ixc_pick.sv",
    "rtl/slice/ixc_ctx_store.sv",
    "rtl/slice/ixc_node_store.sv",
    "rtl/slice/ixc_key_compare.sv",
    "rtl/slice/ixc_step.sv",
    "rtl/slice/ixc_miss_queue.sv",
    "rtl/slice/ixc_fill.sv",
    "rtl/slice/ixc_resp_queue.sv",
    "rtl/slice/ixc_slice_cfg.sv",
    "rtl/slice/ixc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "homam_ixc_tb",
    "files": [
      "rtl/top/ixc_reset_sync.sv",
      "rtl/top/ixc_reset_retime.sv",
      "rtl/top/ixc_clear_register.sv",
      "rtl/top/ixc_skid.sv",
      "rtl/top/ixc_skid_pass.sv",
      "rtl/top/ixc_rr_arb.sv",
      "rtl/top/ixc_lane_if.sv",
      "rtl/top/ixc_req_xbar.sv",
      "rtl/top/ixc_rsp_xbar.sv",
      "rtl/top/ixc_axi_arb.sv",
      "rtl/top/ixc_axi_rd.sv",
      "rtl/top/ixc_ahb_if.sv",
      "rtl/top/ixc_cfg.sv",
      "rtl/top/homam_ixc.sv",
      "tb/ixc_tb_cells.sv",
      "macros/models/fakeram_256x128.v",
      "macros/models/fakeram7_64x256.v",
      "macros/models/fakeram7_64x28.v",
      "macros/models/fakeram_32x46.v",
      "macros/models/fakeregfile_32x46.v",
      "tb/ixc_tb_pkg.sv",
      "tb/ixc_tb_lanes.sv",
      "tb/ixc_tb_axi_slave.sv",
      "tb/ixc_tb_ahb_master.sv",
      "tb/homam_ixc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=regions",
      "+test=merge",
      "+test=full",
      "+test=flush",
      "+test=sets",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=placement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ixc_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
