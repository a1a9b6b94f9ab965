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

set block [ord::get_db_block]
set geometry [top_geometry]
proc um {value} { ord::microns_to_dbu $value }

# Take the slices off the clock net
# The tree builder balances a slice pin against the clock tree paths in the
# slice's view, which cover only its port registers, and reached the pins 94
# to 174 ps early. The slices get a branch of their own instead, and the
# register tree is delayed at its root until the two differ by the slice's
# planned insertion delay.
set clk_net [[$block findBTerm clk] getNet]
foreach {name column slot orientation} $slice_slots {
    [[$block findInst $name] findITerm clk] disconnect
}

# Build the register tree from a strong root buffer, with a bound on skew
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30

# Push the tree's upper nets onto M6 and M7
# On M2 to M5 they ran through the crowded channel between the columns, up
# to 150 ps later than the builder's estimate on the global routes. A rule
# of wide spacing on the lower layers and wide wires on the upper ones makes
# the router prefer M7 over the slices and M6 in the hub.
create_ndr -name clock_upper -width {M2:M5 *1 M6:M7 *2} -spacing {M2:M5 *4 M6:M7 *2}
set upper_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "CTS_NDR_0"} { continue }
    assign_ndr -ndr clock_upper -net [$net getName]
    incr upper_nets
}
puts "cts: $upper_nets upper clock nets ruled onto M6 and M7"
set register_root ""
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal]} { set register_root [$iterm getInst] }
}
if {$register_root eq ""} { error "cts: no register tree on the clk port" }
puts "cts: register tree from [$register_root getName]"

# Slice branch
# The branch runs from the clk pin to a node in the middle of the hub, then
# north to slices 2 and 3, south down the west column to slices 4, 1 and 0,
# and east along the strip and down the east column to slices 7, 6 and 5.
# Its nets take the rule of the tree's upper nets, since the wire's
# resistance sets most of its delay, and every slice pin has a leaf buffer of
# its own in the channel, hub or strip beside it.
set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx8_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set leaf_gap 2.7
set branch_cells {}
set branch_nets {}

proc add_branch_buffer {name master x y input_net} {
    global block branch_cells branch_nets
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend branch_cells $inst
    lappend branch_nets $net
    return $net
}

proc slice_pin {name} {
    global block
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The leaf point of a slice: beside its pin, in the space that the pin edge faces
proc leaf_point {name} {
    global slice_slots leaf_gap
    lassign [slice_pin $name] x y
    foreach {slice column slot orientation} $slice_slots {
        if {$slice ne $name} { continue }
        return [list $x [expr {$orientation eq "R0" ? $y + $leaf_gap : $y - $leaf_gap}]]
    }
}

proc add_leaf {slice input_net} {
    global leaf_cell block
    lassign [leaf_point $slice] x y
    set net [add_branch_buffer ${slice}_clk_leaf $leaf_cell $x $y $input_net]
    [[$block findInst $slice] findITerm clk] connect $net
}

lassign [dict get $geometry hub] hub_x0 hub_y0 hub_x1 hub_y1
lassign [slice_pin u_slice_4] west_x -
lassign [slice_pin u_slice_7] east_x -
set hub_y [expr {($hub_y0 + $hub_y1) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[ord::dbu_to_microns [$port_box xMax]] + 3.0}]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set row_12 [lindex [leaf_point u_slice_0] 1]
set row_23 [lindex [leaf_point u_slice_1] 1]
set strip_row [expr {$hub_y0 + 5.4}]

# Trunk from the pin to the middle of the hub
set net [add_branch_buffer clk_slices_0 $trunk_cell $port_x $port_y $clk_net]
set net [add_branch_buffer clk_slices_1 $trunk_cell [expr {($port_x + $west_x) / 2}] [expr {($port_y + $hub_y) / 2}] $net]
set hub_net [add_branch_buffer clk_slices_hub $trunk_cell $west_x $hub_y $net]

# North to slices 2 and 3
set net [add_branch_buffer clk_slices_north $trunk_cell $west_x [expr {$hub_y1 - 8.0}] $hub_net]
add_leaf u_slice_2 $net
add_leaf u_slice_3 $net

# South down the west column to slices 4, 1 and 0
set net [add_branch_buffer clk_slices_south $trunk_cell $west_x [expr {$hub_y0 + 8.0}] $hub_net]
add_leaf u_slice_4 $net
set net [add_branch_buffer clk_slices_west_23 $trunk_cell $west_x $row_23 $net]
add_leaf u_slice_1 $net
set net [add_branch_buffer clk_slices_west_12 $trunk_cell $west_x $row_12 $net]
add_leaf u_slice_0 $net

# East along the strip and down the east column to slices 7, 6 and 5
set net [add_branch_buffer clk_slices_east_0 $trunk_cell [expr {($west_x + $hub_x1) / 2}] [expr {($hub_y + $strip_row) / 2}] $hub_net]
set net [add_branch_buffer clk_slices_east_1 $trunk_cell [expr {($hub_x1 + $east_x) / 2}] $strip_row $net]
set net [add_branch_buffer clk_slices_east_2 $trunk_cell $east_x $strip_row $net]
add_leaf u_slice_7 $net
set net [add_branch_buffer clk_slices_east_23 $trunk_cell $east_x $row_23 $net]
add_leaf u_slice_6 $net
set net [add_branch_buffer clk_slices_east_12 $trunk_cell $east_x $row_12 $net]
add_leaf u_slice_5 $net

# Feed the register tree from the middle of the hub too, so that the trunk
# from the pin is common to registers and slices
$register_root setLocation [um $west_x] [um $hub_y]
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $hub_net

foreach net $branch_nets { assign_ndr -ndr clock_upper -net [$net getName] }
global_connect
detailed_placement
puts "cts: slice branch of [llength $branch_cells] buffers"

# Count the port budgets from the tree's mean arrival, as sign-off does
set clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source scripts/clock_figures.tcl

# The slices' arrivals, and the registers' mean
proc slice_arrivals {} {
    global slice_slots
    set arrivals [dict create]
    foreach {name column slot orientation} $slice_slots {
        set pin [get_pins $name/clk]
        dict set arrivals $name [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return $arrivals
}
proc register_mean {} {
    dict get [clock_summary [clock_sinks clk {ixc_slice}]] mean
}

# Tune the branch on global routes, which came out up to 90 ps slower than
# the placement's estimate on the long runs
proc reroute {} {
    global_route -start_incremental -allow_congestion
    global_route -end_incremental
    estimate_parasitics -global_routing
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Delay the register tree's early leaves
# On the global routes the registers spread over 60 to 90 ps, against the
# builder's estimate of 29, most of it in the leaves. Each leaf driver (a
# buffer or clock gate whose net reaches registers) is judged by the mean
# arrival of its registers, and one that is early by more than the window
# gets delay buffers before it.
proc leaf_groups {} {
    global block
    set groups [dict create]
    foreach sink [clock_sinks clk {ixc_slice}] {
        lassign $sink name arrival
        set net [[$block findITerm $name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend groups [[$iterm getInst] getName] $arrival }
        }
    }
    return $groups
}
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    return ""
}
set tree_window 12.0
set delay_step 26.0
for {set round 1} {$round <= 3} {incr round} {
    set groups [leaf_groups]
    set all [concat {*}[dict values $groups]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set times [lsort -real $all]
    set delayed 0
    dict for {name arrivals} $groups {
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$arrival >= $mean - $tree_window} { continue }
        set inst [$block findInst $name]
        set input [clock_input $inst]
        if {$input eq ""} { continue }
        lassign [$inst getLocation] x y
        set load [get_pins $name/[[$input getMTerm] getName]]
        for {set k 0} {$k < max(1, round(($mean - $arrival) / $delay_step))} {incr k} {
            set new [insert_buffer -buffer_cell $delay_cell -load_pins [list $load] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clk_leaf_delay -net_name clk_leaf_delay]
            set load [get_pins [get_full_name $new]/A]
        }
        incr delayed
    }
    puts [format "cts: tree round %d, registers %.1f to %.1f ps, mean %.1f, %d leaves delayed" \
        $round [lindex $times 0] [lindex $times end] $mean $delayed]
    if {!$delayed} { break }
    detailed_placement
    reroute
}

# Delay each early slice by buffers before its leaf, as many as its lag takes
set balance_tolerance 10.0
for {set round 1} {$round <= 4} {incr round} {
    set arrivals [slice_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "cts: balance round %d, slices %.1f to %.1f ps" $round \
        [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
    set changed 0
    dict for {name arrival} $arrivals {
        set lag [expr {$latest - $arrival}]
        if {$lag <= $balance_tolerance} { continue }
        lassign [leaf_point $name] x y
        for {set k 0} {$k < max(1, round($lag / $delay_step))} {incr k} {
            set inst [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins ${name}_clk_leaf/A]] \
                -location [list $x $y] -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay]
            lappend branch_cells [$block findInst [get_full_name $inst]]
        }
        set changed 1
    }
    if {!$changed} { break }
    detailed_placement
    reroute
}

# Delay whichever root is early, until the slices lead the registers by the
# planned delay. The step of a delay buffer is measured as it goes, and a
# root that was delayed once is not delayed again from the other side.
set lead_tolerance 10.0
set side ""
for {set round 1} {$round <= 6} {incr round} {
    set arrivals [slice_arrivals]
    set slice_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set lead [expr {[register_mean] - $slice_mean}]
    puts [format "cts: lead round %d, slices %.1f ps ahead of the registers, planned %.1f" $round $lead $slice_clock_lead]
    if {$round > 1} {
        set delay_step [expr {max(10.0, abs($lead - $last_lead) / $count)}]
    }
    set miss [expr {$lead - $slice_clock_lead}]
    if {abs($miss) <= $lead_tolerance} { break }
    set this_side [expr {$miss > 0 ? "slices" : "registers"}]
    if {$side ne "" && $this_side ne $side} { break }
    set side $this_side
    if {$side eq "slices"} {
        set loads [list [get_pins clk_slices_north/A] [get_pins clk_slices_south/A] [get_pins clk_slices_east_0/A]]
    } else {
        set loads [list [get_pins [$register_root getName]/A]]
    }
    set count [expr {max(1, round(abs($miss) / $delay_step))}]
    for {set k 0} {$k < $count} {incr k} {
        set inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [list $west_x $hub_y] \
            -buffer_name clk_${side}_delay -net_name clk_${side}_delay]
        lappend branch_cells [$block findInst [get_full_name $inst]]
        set loads [list [get_pins [get_full_name $inst]/A]]
    }
    set last_lead $lead
    detailed_placement
    reroute
}
foreach inst $branch_cells { set_dont_touch [$inst getName] }

# Delay the hclk tree to the mean of the clk registers
# In shift mode the tester drives both clocks at 100 MHz, and the scan chain
# passes between the domains; with hclk's registers 470 ps ahead of clk's, its
# paths into clk missed hold by up to 0.6 ns at sign-off.
set hclk_root [$block findInst clkbuf_0_hclk]
lassign [$hclk_root getLocation] x y
for {set round 1} {$round <= 3} {incr round} {
    set gap [expr {[register_mean] - [dict get [clock_summary [clock_sinks hclk]] mean]}]
    puts [format "cts: hclk round %d, registers %.1f ps ahead of those of clk" $round $gap]
    if {$gap <= $lead_tolerance} { break }
    set load [get_pins clkbuf_0_hclk/A]
    for {set k 0} {$k < max(1, round($gap / $delay_step))} {incr k} {
        set new [insert_buffer -buffer_cell $delay_cell -load_pins [list $load] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hclk_delay -net_name hclk_delay]
        set load [get_pins [get_full_name $new]/A]
    }
    detailed_placement
    reroute
}

# Report each slice pin against the registers' mean
set mean [register_mean]
set arrivals [slice_arrivals]
set worst 0.0
dict for {name arrival} $arrivals {
    set early [expr {$mean - $arrival}]
    set worst [expr {max($worst, abs($early - $slice_clock_lead))}]
    puts [format "cts: %s clock pin %.1f ps before the registers' mean, planned %.1f" $name $early $slice_clock_lead]
}
print_clock_summary "clk registers" [clock_summary [clock_sinks clk {ixc_slice}]]

# Repair setup, then hold with a margin for the fast corner, on the global
# routes of the branch and the placement's wires elsewhere
estimate_parasitics -placement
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
