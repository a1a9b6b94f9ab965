rtl/slice/ixc_slice_pkg.sv
rtl/common/ixc_sram_node.sv
rtl/common/ixc_sram_range.sv
rtl/common/ixc_sram_tag.sv
rtl/common/ixc_sram_policy.sv
rtl/common/ixc_sram_ctx.sv
rtl/common/ixc_icg.sv
rtl/common/ixc_sync.sv
rtl/slice/ixc_policy.sv
rtl/slice/ixc_tag_store.sv
rtl/slice/ixc_probe_path.sv
rtl/slice/ixc_ctx_state.sv
rtl/slice/ixc_pick.sv
rtl/slice/ixc_ctx_store.sv
rtl/slice/ixc_node_store.sv
rtl/slice/ixc_key_compare.sv
rtl/slice/ixc_step.sv
rtl/slice/ixc_miss_queue.sv
rtl/slice/ixc_fill.sv
rtl/slice/ixc_resp_queue.sv
rtl/slice/ixc_slice_cfg.sv
rtl/slice/ixc_slice.sv
