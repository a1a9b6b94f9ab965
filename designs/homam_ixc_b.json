{
  "top": "homam_ixc",
  "files": [
    "build/revb_tb/b/src/rtl/slice/ixc_slice_pkg.sv",
    "build/revb_tb/b/src/rtl/common/ixc_sram_node.sv",
    "build/revb_tb/b/src/rtl/common/ixc_sram_range.sv",
    "build/revb_tb/b/src/rtl/common/ixc_sram_tag.sv",
    "build/revb_tb/b/src/rtl/common/ixc_sram_policy.sv",
    "build/revb_tb/b/src/rtl/common/ixc_sram_ctx.sv",
    "build/revb_tb/b/src/rtl/common/ixc_icg.sv",
    "build/revb_tb/b/src/rtl/common/ixc_sync.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_policy.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_tag_store.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_probe_path.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_ctx_state.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_pick.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_ctx_store.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_node_store.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_key_compare.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_step.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_miss_queue.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_fill.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_resp_queue.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_slice_cfg.sv",
    "build/revb_tb/b/src/rtl/slice/ixc_slice.sv",
    "build/revb_tb/b/src/rtl/top/ixc_reset_sync.sv",
    "build/revb_tb/b/src/rtl/top/ixc_reset_retime.sv",
    "build/revb_tb/b/src/rtl/top/ixc_clear_register.sv",
    "build/revb_tb/b/src/rtl/top/ixc_skid.sv",
    "build/revb_tb/b/src/rtl/top/ixc_skid_pass.sv",
    "build/revb_tb/b/src/rtl/top/ixc_rr_arb.sv",
    "build/revb_tb/b/src/rtl/top/ixc_lane_if.sv",
    "build/revb_tb/b/src/rtl/top/ixc_req_xbar.sv",
    "build/revb_tb/b/src/rtl/top/ixc_rsp_xbar.sv",
    "build/revb_tb/b/src/rtl/top/ixc_axi_arb.sv",
    "build/revb_tb/b/src/rtl/top/ixc_axi_rd.sv",
    "build/revb_tb/b/src/rtl/top/ixc_ahb_if.sv",
    "build/revb_tb/b/src/rtl/top/ixc_cfg.sv",
    "build/revb_tb/b/src/rtl/top/homam_ixc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "homam_ixc_tb",
    "files": [
      "build/revb_tb/b/src/tb/ixc_tb_cells.sv",
      "macros/models/fakeram_256x128.v",
      "macros/models/fakeram7_64x256.v",
      "macros/models/fakeram7_64x28.v",
      "macros/models/fakeram_32x46.v",
      "macros/models/fakeregfile_32x46.v",
      "build/revb_tb/b/src/tb/ixc_tb_pkg.sv",
      "build/revb_tb/b/src/tb/ixc_tb_lanes.sv",
      "build/revb_tb/b/src/tb/ixc_tb_axi_slave.sv",
      "build/revb_tb/b/src/tb/ixc_tb_ahb_master.sv",
      "build/revb_tb/b/src/tb/homam_ixc_tb.sv"
    ],
    "inc": [
      "build/revb_tb/b/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision_b",
      "+test=regions +revision_b",
      "+test=merge +revision_b",
      "+test=full +revision_b",
      "+test=flush +revision_b",
      "+test=sets +revision_b",
      "+test=core_reset +revision_b",
      "+test=ahb_reset +revision_b",
      "+test=backpressure +revision_b",
      "+test=random +seed=1 +revision_b",
      "+test=random +seed=2 +revision_b",
      "+test=placement +revision_b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_32x46",
    "fakeregfile_32x46",
    "ixc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/homam_ixc/func.sdc"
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
