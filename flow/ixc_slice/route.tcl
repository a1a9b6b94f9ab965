# Slice routing

source flow/ixc_slice/setup.tcl
set clock_tree_built 1
open_stage $level cts
set_opt_config -keep_port_buffers 1
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally, then repair on the routed estimate
global_route -congestion_report_file build/$level/route/congestion.rpt
estimate_parasitics -global_routing
# Keep 15% of the slew limit in hand, which extraction took from the estimates,
# with the scan enable's case analysis lifted so that its tree is repaired too
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10 -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
repair_timing -hold -hold_margin 10

# Keep SLVT within its share, from the cells with the most slack
limit_slvt 23 15
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill the rows and route in detail
set fillers {}
foreach tag $vt_tags { lappend fillers FILLER*_ASAP7_75t_$tag DECAP*_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
detailed_route -output_drc build/$level/route/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_placement
check_wiring

# Report on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -min
report_figures $level route [report_pick_loop]
save_stage $level route
