# Top clock trim on the routed database
#
# The tree stage lines its clusters up on global routes, and the detailed
# router then lays the long wires from the hub's register node to the strip's
# taps on other layers from one layout to the next: on one layout the strip's
# gated registers came 45 ps late at SS, on the next its plain registers 50 ps
# early, while every other cluster stayed within 25 ps, and the slices' own
# registers came 50 to 75 ps ahead of the top's. This stage measures each
# tap's registers and each slice's leaf on the routing stage's extraction at
# SS and puts whole delay buffers in front of a tap or a slice leaf that comes
# early, so that they meet the top registers' median. A slice's registers are
# taken at its leaf's output plus the slice's insertion delay from its clock
# tree report. The flat timing check then judges the result on sign-off's
# extraction.

source flow/homam_ixc/setup.tcl
source scripts/clock_figures.tcl

set flow_corners {SS}
read_top_views
read_db build/$level/fix/$level.odb
set clock_tree_built 1
read_spef build/$level/fix/$level.spef
read_top_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
# A delay buffer and its wire to the next take about 27 ps at SS
set delay_step 27.0

# Find the tap above a clock pin, through buffers and clock gates
proc tap_of {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {^clk_tap_[A-Za-z0-9_]+$} $name] && ![string match *_delay* $name]} { return $name }
        set iterm ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} { set iterm $other }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Group the top's registers by tap, at SS on the routing stage's extraction
set sinks [clock_sinks clk {ixc_slice}]
set arrivals [lsort -real [lmap item $sinks { lindex $item 1 }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set groups [dict create]
foreach item $sinks {
    lassign $item pin arrival
    set tap [tap_of $pin]
    if {$tap ne ""} { dict lappend groups $tap $arrival }
}
puts [format "trim: %d registers under %d taps, median %.1f ps, skew %.1f ps" [llength $sinks] [dict size $groups] \
    $median [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Delay each tap whose registers come early by more than half a step
# The tap's mean is set against the median, so that one early group moves
# and the rest stay as they are.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
set touched [dict create]
set added 0
set trim_cells {}
proc delay_before {name count} {
    global block delay_cell touched added
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set load [get_pins $name/A]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set k 0} {$k < $count} {incr k} {
        set new [insert_buffer -buffer_cell $delay_cell -load_pins [list $load] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_trim -net_name ${name}_trim]
        set cell [$block findInst [get_full_name $new]]
        lappend ::trim_cells $cell
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $net setSigType CLOCK
                dict set touched [$net getName] $net
            }
        }
        set load [get_pins [get_full_name $new]/A]
        incr added
    }
    $inst setDoNotTouch $kept
}

dict for {tap values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {int(($median - $mean) / $delay_step + 0.5)}]
    puts [format "trim: %-36s %4d registers, %.1f to %.1f ps, mean %.1f, %d delay buffers" $tap [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [expr {max($count, 0)}]]
    if {$count > 0} { delay_before $tap $count }
}

# A slice's registers spread over 49 ps, more than the top's, so the slices
# are aimed 10 ps under the median to keep both inside one window
set insertion [slice_insertion_delay]
set slice_aim [expr {$median - 10.0}]
foreach {name column slot orientation} $slice_slots {
    set pin [get_pins ${name}_clk_leaf/Y]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set count [expr {int(($slice_aim - $insertion - $arrival) / $delay_step + 0.5)}]
    puts [format "trim: %-36s leaf at %.1f ps, registers at about %.1f, %d delay buffers" $name $arrival \
        [expr {$arrival + $insertion}] [expr {max($count, 0)}]]
    if {$count > 0} { delay_before ${name}_clk_leaf $count }
}
# Keep the new delay buffers from repair, as the tree's own
foreach cell $trim_cells { $cell setDoNotTouch 1 }
puts "trim: $added delay buffers added"

# Legalize, then route the changed nets again
file mkdir build/$level/trim
detailed_placement
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] eq [$inst getLocation]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trim: [dict size $touched] nets routed again"
global_route -end_incremental
set fillers {}
foreach tag $vt_tags { lappend fillers FILLER*_ASAP7_75t_$tag DECAP*_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
detailed_route -output_drc build/$level/trim/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
set router_violations [detailed_route_num_drvs]
check_placement
set faults [check_wiring]
if {$faults} { error "trim: the wiring has $faults faults" }

# Save before extraction, which drops the router's patches
save_stage $level trim

# Measure again on the new extraction and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/trim/$level.spef
read_spef build/$level/trim/$level.spef
read_top_constraints
set_propagated_clock [all_clocks]
print_clock_summary "clk registers after the trim" [clock_summary [clock_sinks clk {ixc_slice}]]
report_tns
report_wns
report_worst_slack -min
report_figures $level trim [list trim_buffers $added router_violations $router_violations]
