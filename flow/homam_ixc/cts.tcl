# Top clock tree

source flow/homam_ixc/setup.tcl

# Time this stage at SS alone
# With SS and FF in one session, a pin's early arrival is the FF one and its
# late arrival the SS one, so the midway arrival that port budgets and the
# clock checks use read a fifth under the SS figure. A tree balanced on it
# left the slices 288 to 316 ps ahead at SS and the registers 70 ps apart.
set flow_corners {SS}
read_top_views
read_db build/$level/place/$level.odb
read_top_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the register trees' wires as M5, which their lower nets use
set_wire_rc -clock -layer M5

# Take off the placement's stand-ins for the tree
unset_clock_latency [get_pins u_slice_*/clk]
unset_clock_latency [clock_gate_pins]
unset_clock_latency [all_registers -clock_pins]

set block [ord::get_db_block]
set geometry [top_geometry]
proc um {value} { ord::microns_to_dbu $value }
source scripts/clock_figures.tcl

# Take every sink off the clk pin's net
# The trunk below is built by hand: a spine from the pin to the middle of the
# hub, and from there a branch down each column that stops beside every
# slice pin. Each slice pin and each cluster of top registers hangs on a node
# of that trunk, the slice through a leaf buffer and the registers through a
# tap buffer with a tree of their own, so that a slice and the registers
# beside it part only at the last node.
set clk_net [[$block findBTerm clk] getNet]
set clk_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend clk_sinks $iterm }
}
foreach iterm $clk_sinks { $iterm disconnect }
puts "cts: [llength $clk_sinks] sinks taken off the clk net"

set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx8_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set trunk_cells {}
set trunk_nets {}

proc add_buffer {name master point input_net} {
    global block trunk_cells trunk_nets
    lassign $point x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_cells $inst
    lappend trunk_nets $net
    return $net
}

proc slice_pin {name} {
    global block
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The node of a slice: beside its pin, in the channel, hub or strip that the pin edge faces
set leaf_gap 2.7
proc node_point {name} {
    global slice_slots leaf_gap
    lassign [slice_pin $name] x y
    foreach {slice column slot orientation} $slice_slots {
        if {$slice eq $name} {
            return [list $x [expr {$orientation eq "R0" ? $y + $leaf_gap : $y - $leaf_gap}]]
        }
    }
}

# Spine from the pin to the middle of the hub
lassign [dict get $geometry hub] hub_x0 hub_y0 hub_x1 hub_y1
lassign [dict get $geometry strip] strip_x0 strip_y0 strip_x1 strip_y1
lassign [dict get $geometry column_channel] gap_x0 gap_y0 gap_x1 gap_y1
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_point [list [expr {[ord::dbu_to_microns [$port_box xMax]] + 3.0}] [ord::dbu_to_microns [$port_box yMin]]]
lassign [node_point u_slice_4] west_x -
lassign [node_point u_slice_7] east_x -
set hub_point [list $west_x [expr {($hub_y0 + $hub_y1) / 2}]]
set net [add_buffer clk_trunk_root $trunk_cell $port_point $clk_net]
set hub_net [add_buffer clk_trunk_hub $trunk_cell $hub_point $net]
set nodes [dict create]

# Node of the hub's and the strip's registers
# Their clusters need about 200 ps more than the spine gives them to meet
# the slices' lead. Taken as one chain before a shared node, that delay is
# common to them all: a chain of its own for each cluster put 55 ps between
# the clusters at FF, where a chain's buffers speed up more than the
# trunk's wires.
set registers_net [add_buffer clk_trunk_registers $trunk_cell $hub_point $hub_net]

# Branches to the slice nodes, each node feeding the next one along its column
proc add_node {name input_net} {
    global trunk_cell nodes
    set point [node_point $name]
    set net [add_buffer ${name}_clk_node $trunk_cell $point $input_net]
    dict set nodes $name [list $net $point]
    return $net
}
set net [add_node u_slice_2 $hub_net]
add_node u_slice_3 $net
set net [add_node u_slice_4 $hub_net]
set net [add_node u_slice_1 $net]
add_node u_slice_0 $net

# East branch: across the hub to the strip, then down the east column
set corner_point [list [expr {($gap_x0 + $gap_x1) / 2}] [expr {($strip_y0 + $strip_y1) / 2}]]
set middle_point [list [expr {($west_x + [lindex $corner_point 0]) / 2}] [expr {([lindex $hub_point 1] + [lindex $corner_point 1]) / 2}]]
set net [add_buffer clk_trunk_east $trunk_cell $middle_point $hub_net]
set net [add_buffer clk_trunk_strip $trunk_cell $corner_point $net]
dict set nodes strip [list $net $corner_point]
set net [add_node u_slice_7 $net]
set net [add_node u_slice_6 $net]
add_node u_slice_5 $net

# Hang each slice pin on its node through a leaf buffer
foreach {name column slot orientation} $slice_slots {
    lassign [dict get $nodes $name] node_net point
    set leaf_net [add_buffer ${name}_clk_leaf $leaf_cell $point $node_net]
    [[$block findInst $name] findITerm clk] connect $leaf_net
}

# Group the top's own sinks into clusters, each around a seed: beside every
# slice pin, the four quarters of the hub, the two halves of the strip and
# the foot of the channel between the columns, where the AHB port's core
# registers stand. A sink joins the nearest seed. The clock gates of a
# cluster get a tap of their own, so that their registers, a gate's delay
# behind, can be lined up with the rest by delaying the other tap.
set seeds [dict create]
foreach {name column slot orientation} $slice_slots { dict set seeds $name [node_point $name] }
set hub_xm [expr {($hub_x0 + $hub_x1) / 2}]
set hub_ym [expr {($hub_y0 + $hub_y1) / 2}]
dict set seeds hub_sw [list [expr {($hub_x0 + $hub_xm) / 2}] [expr {($hub_y0 + $hub_ym) / 2}]]
dict set seeds hub_se [list [expr {($hub_xm + $hub_x1) / 2}] [expr {($hub_y0 + $hub_ym) / 2}]]
dict set seeds hub_nw [list [expr {($hub_x0 + $hub_xm) / 2}] [expr {($hub_ym + $hub_y1) / 2}]]
dict set seeds hub_ne [list [expr {($hub_xm + $hub_x1) / 2}] [expr {($hub_ym + $hub_y1) / 2}]]
set strip_xm [expr {($strip_x0 + $strip_x1) / 2}]
dict set seeds strip_w [list [expr {($strip_x0 + $strip_xm) / 2}] [expr {($strip_y0 + $strip_y1) / 2}]]
dict set seeds strip_e [list [expr {($strip_xm + $strip_x1) / 2}] [expr {($strip_y0 + $strip_y1) / 2}]]
dict set seeds ahb [list [expr {($gap_x0 + $gap_x1) / 2}] [expr {$gap_y0 + 20.0}]]

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
set members [dict create]
foreach iterm $clk_sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    lassign [$iterm getAvgXY] - x y
    set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set best ""
    dict for {seed seed_point} $seeds {
        set gap [distance $point $seed_point]
        if {$best eq "" || $gap < $best_gap} { set best $seed; set best_gap $gap }
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { append best _gates }
    dict lappend members $best [list $iterm $point]
}

# Give each cluster a tap buffer at its middle, fed from its slice's node,
# from the nearest node at the AHB port, and from the registers' node in
# the hub and the strip
set taps [dict create]
set shared_taps {}
set east_nodes {u_slice_5 u_slice_6 u_slice_7 strip}
set east_taps [dict create]
dict for {seed items} $members {
    set xs [lmap item $items { lindex $item 1 0 }]
    set ys [lmap item $items { lindex $item 1 1 }]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    regsub {_gates$} $seed {} feed
    if {$feed eq "ahb"} {
        set feed ""
        dict for {node entry} $nodes {
            set gap [distance $point [lindex $entry 1]]
            if {$feed eq "" || $gap < $feed_gap} { set feed $node; set feed_gap $gap }
        }
    }
    if {[dict exists $nodes $feed]} {
        set feed_net [lindex [dict get $nodes $feed] 0]
        set feed_gap [distance $point [lindex [dict get $nodes $feed] 1]]
    } else {
        set feed registers
        set feed_net $registers_net
        set feed_gap [distance $point $hub_point]
        lappend shared_taps clk_tap_$seed
    }
    set tap_net [add_buffer clk_tap_$seed $tap_cell $point $feed_net]
    dict set east_taps clk_tap_$seed [expr {$feed in $east_nodes}]
    foreach item $items { [lindex $item 0] connect $tap_net }
    dict set taps clk_tap_$seed [list $tap_net $point]
    puts [format "cts: cluster %-9s %4d sinks, tap at (%.1f, %.1f), fed from node %s, %.1f um away" \
        $seed [llength $items] {*}$point $feed $feed_gap]
}

# Drive the registers behind each gate from one level of strong buffers
# The builder gave a gate's 51 registers three levels of buffers, so that
# the gate was clocked about 120 ps ahead of its registers at SS, and its
# enable, which comes from the far slices, lost that much time. It gave the
# gates of 512 and 520 registers four levels, whose loaded buffers speed up
# less at FF than the delay chains that line the other clusters up, so that
# those registers came 60 ps late at FF. Each gate now drives one buffer for
# every compact group of up to 24 registers (the fanout limit), through one
# more buffer where it has more than four groups.
set gate_buffer_cell BUFx16f_ASAP7_75t_L
set gate_group_loads 24
set gate_group_span 60.0
set gate_direct_groups 4

# Each gate is an ICGx5: an ICGx1 that drove up to four of these buffers
# across its registers left 350 ps of slew at their inputs at sign-off.
set gate_cell ICGx5_ASAP7_75t_R
proc sta_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc middle {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Halve a group of loads across its longer side until each half is small and compact
proc split_loads {items} {
    global gate_group_loads gate_group_span
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $gate_group_loads && $dx + $dy <= $gate_group_span} { return [list $items] }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}

set single 0
set split 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [$iterm getAvgXY] - x y
        lappend items [list [sta_pin $iterm] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    replace_cell [string map {[ \\[ ] \\]} [$inst getName]] $gate_cell
    set groups [split_loads $items]
    set inputs {}
    foreach group $groups {
        set point [middle $group]
        set new [insert_buffer -buffer_cell $gate_buffer_cell -load_pins [lmap item $group { lindex $item 0 }] \
            -location $point -buffer_name clk_gate_buffer -net_name clk_gate_buffer]
        lappend trunk_cells [$block findInst [get_full_name $new]]
        lappend inputs [list [get_pins [get_full_name $new]/A] {*}$point]
    }
    if {[llength $groups] <= $gate_direct_groups} {
        incr single
        continue
    }

    # Feed the group buffers of a large gate through a few more, each over
    # a run of neighbouring groups
    set runs [expr {int(ceil([llength $inputs] / 16.0))}]
    set size [expr {int(ceil([llength $inputs] / double($runs)))}]
    for {set first 0} {$first < [llength $inputs]} {incr first $size} {
        set run [lrange $inputs $first [expr {$first + $size - 1}]]
        set new [insert_buffer -buffer_cell $gate_buffer_cell -load_pins [lmap item $run { lindex $item 0 }] \
            -location [middle $run] -buffer_name clk_gate_buffer -net_name clk_gate_buffer]
        lappend trunk_cells [$block findInst [get_full_name $new]]
    }
    incr split
}
puts "cts: $single gates drive their groups of up to $gate_group_loads registers directly, $split through one more buffer"

# Build the register trees under the taps, and hclk's
set tree_nets [concat [lmap net [dict values $taps] { [lindex $net 0] getName }] hclk]
puts "cts: trees on [dict size $taps] taps and hclk"
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 20

# Push the trunk and the trees' upper nets onto M6 and M7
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
foreach net $trunk_nets { assign_ndr -ndr clock_upper -net [$net getName] }
puts "cts: [llength $trunk_nets] trunk nets and $upper_nets tree nets ruled onto M6 and M7"
global_connect
detailed_placement

# Count the port budgets from the tree's mean arrival, as sign-off does
set clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Map every register clock pin to its cluster and its leaf driver
set net_cluster [dict create]
proc cluster_of_net {net} {
    global net_cluster taps
    set name [$net getName]
    if {[dict exists $net_cluster $name]} { return [dict get $net_cluster $name] }
    set found ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        if {[dict exists $taps [$driver getName]]} {
            set found [$driver getName]
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    set found [cluster_of_net [$input getNet]]
                }
            }
        }
    }
    dict set net_cluster $name $found
    return $found
}
proc leaf_driver {pin} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Return the sinks of every cluster and of every leaf driver, with their arrivals
proc cluster_arrivals {} {
    global block
    set clusters [dict create]
    set leaves [dict create]
    foreach sink [clock_sinks clk {ixc_slice}] {
        lassign $sink name arrival
        set iterm [$block findITerm $name]
        set cluster [cluster_of_net [$iterm getNet]]
        dict lappend clusters $cluster $arrival
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { dict lappend leaves [[$other getInst] getName] [list $cluster $arrival] }
        }
    }
    list $clusters $leaves
}
# The clock gate above a leaf driver, through the gate's own buffers
proc gate_of {name} {
    global block
    set inst [$block findInst $name]
    for {set level 0} {$level < 3} {incr level} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        if {![string match clk_gate_buffer* [$driver getName]]} { return "" }
        set inst $driver
    }
    return ""
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc slice_arrivals {} {
    global slice_slots
    set arrivals [dict create]
    foreach {name column slot orientation} $slice_slots {
        set pin [get_pins $name/clk]
        dict set arrivals $name [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return $arrivals
}

# Put a chain of delay buffers before a pin, beside the cell that owns it
proc delay_before {pin_name count prefix} {
    global delay_cell block trunk_cells
    set load [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set inst [[sta::sta_to_db_pin $load] getInst]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set k 0} {$k < $count} {incr k} {
        set new [insert_buffer -buffer_cell $delay_cell -load_pins [list $load] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $prefix -net_name $prefix]
        lappend trunk_cells [$block findInst [get_full_name $new]]
        set load [get_pins [get_full_name $new]/A]
    }
    $inst setDoNotTouch $kept
}

proc reroute {} {
    global_route -start_incremental -allow_congestion
    global_route -end_incremental
    estimate_parasitics -global_routing
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Balance on the global routes
# The slices must meet the latest slice's arrival, and the registers that
# arrival plus the slice's insertion delay: each cluster by its latest leaf
# driver, and then every other leaf driver by its own mean. Lined up by
# their medians, the clusters left the gates' latest registers 45 ps past
# the aim, where no delay buffer could bring them back. Each part only gets later, by whole delay
# buffers, so each round aims a little short and the next round takes up
# the rest. On the extracted wires the east branch came out 25 to 30 ps
# slower than on the global routes, and the west within 5 ps, so all that
# hangs on the west and the hub is aimed that much later, and the lead 8 ps
# above the plan.
set delay_step 24.0
set window 10.0
set east_drift 28.0
set lead_aim [expr {$slice_clock_lead + 8.0}]
puts [format "cts: slice lead planned %.1f ps, aimed at %.1f; the slice's clock tree report gives %.1f" \
    $slice_clock_lead $lead_aim [slice_insertion_delay]]
proc balance {rounds} {
    global taps block shared_taps delay_step window lead_aim east_nodes east_taps east_drift
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [cluster_arrivals] clusters leaves
        set slices [slice_arrivals]
        set latest_slice [tcl::mathfunc::max {*}[lmap {name arrival} $slices {
            expr {$name in $east_nodes ? $arrival : $arrival - $east_drift}
        }]]
        set slice_aim $latest_slice
        set register_aim [expr {$latest_slice + $lead_aim}]
        set all [concat {*}[dict values $clusters]]
        puts [format "cts: round %d, slices %.1f to %.1f ps, registers %.1f to %.1f (mean %.1f), aims %.1f and %.1f" $round \
            [tcl::mathfunc::min {*}[dict values $slices]] $latest_slice [tcl::mathfunc::min {*}$all] \
            [tcl::mathfunc::max {*}$all] [mean $all] $slice_aim $register_aim]
        set changes 0

        # Slices
        dict for {name arrival} $slices {
            set aim [expr {$name in $east_nodes ? $slice_aim : $slice_aim + $east_drift}]
            set count [expr {int(($aim - $arrival + $window / 2) / $delay_step)}]
            if {$count > 0} { delay_before ${name}_clk_leaf/A $count ${name}_clk_delay; incr changes }
        }

        # Clusters, by their latest leaf driver, the shared part of the hub's
        # and strip's delay before their node
        set latest_leaf [dict create]
        dict for {name items} $leaves {
            set value [mean [lmap item $items { lindex $item 1 }]]
            set cluster [lindex $items 0 0]
            if {![dict exists $latest_leaf $cluster] || $value > [dict get $latest_leaf $cluster]} {
                dict set latest_leaf $cluster $value
            }
        }
        set counts [dict create]
        dict for {cluster value} $latest_leaf {
            if {$cluster eq ""} { continue }
            set aim [expr {[dict get $east_taps $cluster] ? $register_aim : $register_aim + $east_drift}]
            dict set counts $cluster [expr {int(($aim - $value + $window / 2) / $delay_step)}]
        }
        set shared {}
        dict for {cluster count} $counts {
            if {$cluster in $shared_taps} { lappend shared $count }
        }
        set common [expr {[llength $shared] ? max(0, [tcl::mathfunc::min {*}$shared]) : 0}]
        if {$common > 0} { delay_before clk_trunk_registers/A $common clk_registers_delay; incr changes }
        dict for {cluster count} $counts {
            set own [expr {$count - $common}]
            if {$own > 0} { delay_before $cluster/A $own ${cluster}_delay; incr changes }
        }

        # Leaves within each cluster, once the clusters are in line
        # The registers behind a gate are delayed before the gate, by its
        # latest group, so that the gate stays one buffer ahead of them and
        # its enable keeps its time.
        if {$changes == 0} {
            set gate_leaves [dict create]
            dict for {name items} $leaves {
                if {[dict exists $taps $name]} { continue }
                set value [mean [lmap item $items { lindex $item 1 }]]
                set cluster [lindex $items 0 0]
                if {$cluster ne "" && ![dict get $east_taps $cluster]} { set value [expr {$value - $east_drift}] }
                set gate [gate_of $name]
                if {$gate ne ""} {
                    dict lappend gate_leaves $gate $value
                    continue
                }
                set count [expr {int(($register_aim - $value + $window / 2) / $delay_step)}]
                if {$count <= 0} { continue }
                delay_before $name/A $count clk_leaf_delay
                incr changes
            }
            dict for {gate values} $gate_leaves {
                set count [expr {int(($register_aim - [tcl::mathfunc::max {*}$values] + $window / 2) / $delay_step)}]
                if {$count <= 0} { continue }
                delay_before $gate/CLK $count clk_gate_delay
                incr changes
            }
        }
        puts "cts: round $round, $changes chains of delay buffers added"
        if {$changes == 0} { break }
        detailed_placement
        reroute
    }
}
balance 5
foreach inst $trunk_cells { set_dont_touch [$inst getName] }

# Repair setup on the balanced tree, and line the tree up again
# Hold is repaired once, on the routing stage's global routes. Repaired here
# as well, it padded 3,711 endpoints with 10,261 buffers, and the routing
# stage another 1,584 with 5,124.
repair_timing -setup
global_connect
detailed_placement
reroute
balance 2
foreach inst $trunk_cells { set_dont_touch [$inst getName] }

# Report each slice pin against the registers' mean
set mean [dict get [clock_summary [clock_sinks clk {ixc_slice}]] mean]
set worst 0.0
dict for {name arrival} [slice_arrivals] {
    set early [expr {$mean - $arrival}]
    set worst [expr {max($worst, abs($early - $slice_clock_lead))}]
    puts [format "cts: %s clock pin %.1f ps before the registers' mean, planned %.1f" $name $early $slice_clock_lead]
}
lassign [cluster_arrivals] clusters leaves
dict for {cluster times} $clusters {
    puts [format "cts: %-22s %4d sinks, %.1f to %.1f ps, mean %.1f" $cluster [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
print_clock_summary "clk registers" [clock_summary [clock_sinks clk {ixc_slice}]]
print_clock_summary "hclk registers" [clock_summary [clock_sinks hclk]]

# Report
check_placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_figures $level cts [list slice_pin_offset_ps [format %.1f $worst]]
save_stage $level cts
