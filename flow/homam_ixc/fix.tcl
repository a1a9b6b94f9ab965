# Top repairs on the routed database

source flow/homam_ixc/setup.tcl
source flow/common/size_up.tcl

# Load the slow corner alone: with the fast one beside it the timer reads
# slews midway between the two, a fifth under sign-off's
set flow_corners {SS}
read_top_views
read_db build/$level/route/$level.odb
set clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set out_dir build/$level/fix
file mkdir $out_dir

# Take the pins near the slew limit, as scripts/slow_pins.tcl listed them
# The flow's timer reads some slews a fifth under the open timer's and
# sign-off's (load_slew23503/A: under 200 ps here, 291.7 ps in the open
# timer on the same wires and 265.8 ps at sign-off), so the list is made
# there, at 90% of the limit.
remove_fillers
global_route -start_incremental
set touched [size_up_slow_drivers $out_dir/slow_pins.txt]

# Legalize, then route the nets of the resized cells again
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fix: [dict size $touched] nets routed again"
global_route -end_incremental
set fillers {}
foreach tag $vt_tags { lappend fillers FILLER*_ASAP7_75t_$tag DECAP*_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_placement
check_wiring

# Report on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$level.spef
read_spef $out_dir/$level.spef
read_top_constraints
set_propagated_clock [all_clocks]
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_figures $level fix [list router_violations [detailed_route_num_drvs]]
save_stage $level fix
