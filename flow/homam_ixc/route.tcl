# Top routing

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/cts/$level.odb
set clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set slice_leads [dict create]
set out_dir build/$level/route
file mkdir $out_dir
source scripts/clock_figures.tcl
source flow/homam_ixc/hold_trim.tcl

# Report the slice pins against the registers' mean, and the registers' skew
# With both corners loaded, each arrival is midway between the FF early and
# the SS late one, about a fifth under the SS figures of sign-off and the
# project's clock check.
proc report_clock_lead {label} {
    global slice_slots slice_clock_lead
    set summary [clock_summary [clock_sinks clk {ixc_slice}]]
    set mean [dict get $summary mean]
    set worst 0.0
    set leads {}
    foreach {name column slot orientation} $slice_slots {
        set pin [get_pins $name/clk]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        set lead [expr {$mean - $arrival}]
        set worst [expr {max($worst, abs($lead - $slice_clock_lead))}]
        dict set ::slice_leads $name $lead
        lappend leads [format "%s %.1f" [string range $name 2 end] $lead]
    }
    puts [format "route: %s, registers %.1f ps mean, skew %.1f ps, slice pins ahead by %s" $label $mean \
        [dict get $summary skew] [join $leads ", "]]
    return $worst
}

# Route globally, and stop on overflow: without -allow_congestion the router
# ends with an error while gcells stay over capacity
proc route_globally {report} {
    global_route -critical_nets_percentage 10 -congestion_report_file $report
}
route_globally $out_dir/overflow.rpt
estimate_parasitics -global_routing
report_clock_lead "global routes"
report_figures $level route
file rename -force $out_dir/figures.txt $out_dir/figures_global.txt

# Repair on the global routes: setup at SS, hold at both corners
# Setup keeps 40 ps in hand: sign-off's extraction read the long wire from
# slice 5's probe_ready to its clock gate in the hub 80 ps slower.
# Hold keeps 20 ps in hand: sign-off read the AXI read data into its beat
# registers 15 ps worse at FF than this stage did (-19.8 against -5.2 ps).
# The limits were repaired at placement. repair_design on global routes
# buffered 43,713 nets that pass over the slices (47,568 buffers, worst slack
# from -145 to -2,246 ps), so it is not run here.
repair_timing -setup -skip_last_gasp -setup_margin 40
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
route_globally $out_dir/overflow.rpt
estimate_parasitics -global_routing
report_clock_lead "repaired global routes"
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/timing_global.rpt
report_figures $level route
file rename -force $out_dir/figures.txt $out_dir/figures_repaired.txt

# Fill the rows and route in detail
set fillers {}
foreach tag $vt_tags { lappend fillers FILLER*_ASAP7_75t_$tag DECAP*_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_placement
check_wiring

# Read the extracted parasitics back at each corner: the timer keeps its
# estimates until the SPEF is read
# The port budgets name the register nearest the mean clock arrival when the
# constraints are read, so they are read again on the extracted wires, as
# sign-off reads them: read on the estimates, the scan_in[5] budget took a
# register 13 ps earlier than sign-off's and read that path 13 ps long.
proc read_extraction {file} {
    global platform_dir flow_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file
    foreach corner $flow_corners { read_spef -corner $corner $file }
    read_top_constraints
    set_propagated_clock [all_clocks]
}
read_extraction $out_dir/$level.spef
report_clock_lead "extracted"
report_figures $level route [list router_violations [detailed_route_num_drvs]]
file rename -force $out_dir/figures.txt $out_dir/figures_first.txt

# Mend setup and hold on the extracted wires
# The slices' lead is left as the tree stage set it at SS: in this session
# the midway arrival mixes the FF and SS corners, so it cannot be judged
# here. Only the nets of new and moved cells lose their wires.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
# Setup keeps 40 ps in hand here too, as on the global routes. Without it
# the paths that the hold trim below leaves as they were set the worst
# slack: in a trial on this database 23.0 ps at the end of this stage, where
# the margin gave 45.3 ps.
repair_timing -setup -skip_last_gasp -setup_margin 40
repair_timing -hold -hold_margin 20

# Take out the hold padding that no end needs, and move it off the worst
# setup paths (flow/homam_ixc/hold_trim.tcl): the ends under 100 ps of setup
# slack, on this timer about 20 ps over sign-off's. The trim keeps 3 ps in
# hand for the wire that joins the nets on either side of a buffer taken out.
trim_hold_buffers 20 3
unpad_setup_paths 100 20
trim_hold_buffers 20 3

# Split the wires whose slew is over its limit: a buffer halfway between the
# driver and a load that sees the slow edge, or one behind a driver whose own
# output is slow. These were scan enable nets into far clock gates and a few
# long data nets, which the placement's estimate had passed.
# Sign-off's extraction reads these slews up to a fifth higher, so the wires
# are judged against 80% of the limit.
set_max_transition 200 [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set_max_transition 250 [current_design]
set split 0
foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    if {![llength $sta_pin]} { continue }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} { continue }
    lassign [$driver getAvgXY] - x0 y0
    if {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
            -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]] -buffer_name slew_split -net_name slew_split
        incr split
        continue
    }

    # Space the buffers evenly, one for each 200 ps of slew, from the load back
    lassign [$iterm getAvgXY] - x1 y1
    set count [expr {max(1, int($slew / 200.0))}]
    set load $sta_pin
    for {set k $count} {$k >= 1} {incr k -1} {
        set share [expr {double($k) / ($count + 1)}]
        set new [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $load] \
            -location [list [ord::dbu_to_microns [expr {int($x0 + ($x1 - $x0) * $share)}]] \
                [ord::dbu_to_microns [expr {int($y0 + ($y1 - $y0) * $share)}]]] \
            -buffer_name slew_split -net_name slew_split]
        set load [get_pins [get_full_name $new]/A]
    }
    incr split
}
puts "route: $split wires split for slew"
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route: [dict size $touched] nets of new and moved cells routed again"
global_route -end_incremental
filler_placement $fillers
global_connect
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_placement
check_wiring

# Report on extracted parasitics
read_extraction $out_dir/$level.spef
set offset [report_clock_lead "extracted after the repair"]
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {cap slew fanout} -digits 1 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
report_figures $level route [list slice_pin_offset_ps [format %.1f $offset] \
    router_violations [detailed_route_num_drvs]]
save_stage $level route
