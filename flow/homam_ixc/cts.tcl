# Top clock tree

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/place/$level.odb
read_top_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the clock wires as M5, which the tree's trunks use
set_wire_rc -clock -layer M5

# Take off the placement's stand-in for the tree at the slice pins
unset_clock_latency [get_pins u_slice_*/clk]

# Build the trees from strong root buffers. The slices' timing views carry
# their own clock tree paths, which the builder balances against, so each
# slice pin is reached early by about its insertion delay.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_nets

# Count the port budgets from the tree's mean arrival, as sign-off does
set clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Check each slice pin against the planned insertion delay from the slice's report
proc launch_arrival {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text { report_checks -from $pin -format full_clock_expanded -digits 3 }
    foreach line [split $text "\n"] {
        if {[string first "$name (" $line] >= 0 && [llength $line] >= 3} { return [lindex $line 1] }
    }
    error "cts: no clock arrival at $name"
}
set insertion [slice_insertion_delay]
set mean [mean_clock_arrival clk]
set worst 0.0
foreach {name column slot orientation} $slice_slots {
    set early [expr {$mean - [launch_arrival [get_pins $name/clk]]}]
    set worst [expr {max($worst, abs($early - $insertion))}]
    puts [format "cts: %s clock pin %.1f ps before the registers' mean, planned %.1f" $name $early $insertion]
}

# Repair setup, then hold with a margin for the fast corner
repair_timing -setup
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_tns
report_wns
report_worst_slack -min
report_figures $level cts [list slice_pin_offset_ps [format %.1f $worst]]
save_stage $level cts
