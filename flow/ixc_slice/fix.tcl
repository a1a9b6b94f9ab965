# Slice repairs on the routed database

source flow/ixc_slice/setup.tcl
set clock_tree_built 1
open_stage $level route
set_propagated_clock [all_clocks]
set_opt_config -keep_port_buffers 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the nets near the router's markers, as scripts/nets_near.py listed them
# Routing the marked net alone again left the same marker, so its neighbours
# are routed again with it.
set touched {}
set listing [open build/$level/fix/nets.txt]
foreach name [split [string trim [read $listing]] "\n"] {
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "fix: no net $name from the list" }
    lappend touched $net
}
close $listing
puts "fix: [llength $touched] nets to route again"

# Take their wires off and route them again
if {[llength $touched]} {
    global_route -start_incremental
    foreach net $touched { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -output_drc build/$level/fix/drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    check_wiring
}
global_connect

# Report on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -min
report_figures $level fix [report_pick_loop]
save_stage $level fix
