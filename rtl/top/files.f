rtl/top/ixc_reset_sync.sv
rtl/top/ixc_reset_retime.sv
rtl/top/ixc_clear_register.sv
rtl/top/ixc_skid.sv
rtl/top/ixc_skid_pass.sv
rtl/top/ixc_rr_arb.sv
rtl/top/ixc_lane_if.sv
rtl/top/ixc_req_xbar.sv
rtl/top/ixc_rsp_xbar.sv
rtl/top/ixc_axi_arb.sv
rtl/top/ixc_axi_rd.sv
rtl/top/ixc_ahb_if.sv
rtl/top/ixc_cfg.sv
rtl/top/homam_ixc.sv
