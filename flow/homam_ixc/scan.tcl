# Top scan chains
#
# Chain i runs from scan_in[i] through top flops to slice i, through the four
# chains of that slice, and back through top flops to scan_out[i]. Both scan
# pins are on the west edge, so each chain starts and ends at a flop near them.

proc point_of_iterm {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc point_of_bterm {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order flops by always stepping to the nearest one left, from a start point
proc nearest_tour {flops start} {
    set points {}
    foreach inst $flops { lappend points [inst_center $inst] }
    set left [llength $flops]
    set used [lrepeat $left 0]
    set order {}
    set here $start
    while {$left > 0} {
        set best -1
        set best_distance 0
        set k 0
        foreach point $points {
            if {![lindex $used $k]} {
                set d [distance $here $point]
                if {$best < 0 || $d < $best_distance} {
                    set best $k
                    set best_distance $d
                }
            }
            incr k
        }
        lset used $best 1
        lappend order [lindex $flops $best]
        set here [lindex $points $best]
        incr left -1
    }
    return $order
}

# Where a detour from entry to exit costs the least in a tour from start to
# end: the index of the flop that follows it
proc cheapest_insert {order start end entry exit} {
    set best 0
    set best_cost -1
    for {set k 0} {$k <= [llength $order]} {incr k} {
        set before [expr {$k == 0 ? $start : [inst_center [lindex $order [expr {$k - 1}]]]}]
        set after [expr {$k == [llength $order] ? $end : [inst_center [lindex $order $k]]}]
        set cost [expr {[distance $before $entry] + [distance $exit $after] - [distance $before $after]}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best $k
            set best_cost $cost
        }
    }
    return $best
}

proc clock_net_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# The chain through the AHB domain enters it from a core register that
# matches entry_patterns and leaves it from an AHB register that matches
# exit_patterns, so that its two scan paths between the clocks are paths that
# the constraints already bound as crossings.
proc stitch_top_chains {count sync_patterns entry_patterns exit_patterns record} {
    set block [ord::get_db_block]
    set hclk_net [[port_net hclk] getName]

    # Pins of each chain: the top ports and the slice's first input and last output
    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [$block findInst u_slice_$chain]
        set in_port($chain) [$block findBTerm "scan_in\[$chain\]"]
        set out_port($chain) [$block findBTerm "scan_out\[$chain\]"]
        set slice_in($chain) [$slice findITerm "scan_in\[0\]"]
        set slice_out($chain) [$slice findITerm "scan_out\[3\]"]
        set anchor($chain) [point_of_iterm $slice_in($chain)]
    }

    # Heads and tails: the free flops nearest each chain's pins
    set flops [scan_flops]
    set taken [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach end {head tail} port [list $in_port($chain) $out_port($chain)] {
            set point [point_of_bterm $port]
            set best ""
            set best_distance 0
            foreach inst $flops {
                if {[dict exists $taken $inst]} { continue }
                if {[matches_any [$inst getName] [concat $sync_patterns $entry_patterns]]} { continue }
                if {[clock_net_of $inst] eq $hclk_net} { continue }
                set d [distance $point [inst_center $inst]]
                if {$best eq "" || $d < $best_distance} {
                    set best $inst
                    set best_distance $d
                }
            }
            dict set taken $best 1
            set ${end}($chain) $best
        }
    }

    # The AHB domain's flops go to one chain as a single run, so that the
    # chain crosses between the clocks only twice
    set ahb_flops {}
    set core_flops {}
    set entries {}
    foreach inst $flops {
        if {[dict exists $taken $inst]} { continue }
        if {[clock_net_of $inst] eq $hclk_net} {
            lappend ahb_flops $inst
        } elseif {[matches_any [$inst getName] $entry_patterns]} {
            lappend entries $inst
        } else {
            lappend core_flops $inst
        }
    }

    # Order the AHB run from its entry register, and end it on an exit register
    set ahb_order {}
    if {[llength $ahb_flops]} {
        set entry [lindex $entries 0]
        set entries [lrange $entries 1 end]
        set tour [nearest_tour $ahb_flops [inst_center $entry]]
        set last -1
        for {set k 0} {$k < [llength $tour]} {incr k} {
            if {[matches_any [[lindex $tour $k] getName] $exit_patterns]} { set last $k }
        }
        if {$last < 0} { error "scan: no AHB register to leave the AHB run from" }
        set exit [lindex $tour $last]
        set ahb_order [concat [list $entry] [lreplace $tour $last $last] [list $exit]]
    }
    lappend core_flops {*}$entries

    # Share the core flops out, each to the nearest slice whose chain has room
    set room [expr {([llength $core_flops] + $count - 1) / $count}]
    set pairs {}
    foreach inst $core_flops {
        set point [inst_center $inst]
        for {set chain 0} {$chain < $count} {incr chain} {
            lappend pairs [list [distance $point $anchor($chain)] $chain $inst]
        }
    }
    for {set chain 0} {$chain < $count} {incr chain} { set members($chain) {} }
    set placed [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair d chain inst
        if {[dict exists $placed $inst] || [llength $members($chain)] >= $room} { continue }
        dict set placed $inst 1
        lappend members($chain) $inst
    }

    # The AHB run joins the chain whose slice is nearest to it
    set ahb_chain -1
    if {[llength $ahb_order]} {
        set sum_x 0
        set sum_y 0
        foreach inst $ahb_order {
            lassign [inst_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set middle [list [expr {$sum_x / [llength $ahb_order]}] [expr {$sum_y / [llength $ahb_order]}]]
        set best_distance 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set d [distance $middle $anchor($chain)]
            if {$ahb_chain < 0 || $d < $best_distance} {
                set ahb_chain $chain
                set best_distance $d
            }
        }
    }

    set out [open $record w]
    for {set chain 0} {$chain < $count} {incr chain} {
        set head_point [inst_center $head($chain)]
        set tail_point [inst_center $tail($chain)]
        set order [nearest_tour $members($chain) $head_point]

        # Put the AHB run where it adds the least wire
        if {$chain == $ahb_chain} {
            set at [cheapest_insert $order $head_point $tail_point \
                [inst_center [lindex $ahb_order 0]] [inst_center [lindex $ahb_order end]]]
            set order [linsert $order $at {*}$ahb_order]
        }

        # Pass through the slice where it adds the least wire
        set at [cheapest_insert $order $head_point $tail_point $anchor($chain) [point_of_iterm $slice_out($chain)]]
        set before [concat [list $head($chain)] [lrange $order 0 [expr {$at - 1}]]]
        set after [concat [lrange $order $at end] [list $tail($chain)]]

        # Feed the head from the scan input, in place of the slice
        set net [$slice_in($chain) getNet]
        $slice_in($chain) disconnect
        [$head($chain) findITerm SI] connect $net

        # Join the flops before the slice, then enter it
        for {set k 1} {$k < [llength $before]} {incr k} {
            [[lindex $before $k] findITerm SI] connect [output_net [lindex $before [expr {$k - 1}]] QN]
        }
        $slice_in($chain) connect [output_net [lindex $before end] QN]

        # Leave the slice into the flops after it, and hand the slice's load
        # on the way to the scan output over to the tail
        set net [$slice_out($chain) getNet]
        set tail_net [output_net $tail($chain) QN]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $tail_net
            }
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $tail_net
        }
        [[lindex $after 0] findITerm SI] connect $net
        for {set k 1} {$k < [llength $after]} {incr k} {
            [[lindex $after $k] findITerm SI] connect [output_net [lindex $after [expr {$k - 1}]] QN]
        }

        # Measure the longest step between neighbours on the chain, outside the slice
        set longest 0
        foreach run [list \
            [concat [list [point_of_bterm $in_port($chain)]] [lmap inst $before { inst_center $inst }] [list $anchor($chain)]] \
            [concat [list [point_of_iterm $slice_out($chain)]] [lmap inst $after { inst_center $inst }] [list [point_of_bterm $out_port($chain)]]]] {
            for {set k 1} {$k < [llength $run]} {incr k} {
                set longest [expr {max($longest, [distance [lindex $run [expr {$k - 1}]] [lindex $run $k]])}]
            }
        }

        set length [expr {[llength $before] + [llength $after]}]
        puts $out "chain $chain $length scan_in\[$chain\] u_slice_$chain scan_out\[$chain\]"
        foreach inst $before { puts $out "  [$inst getName]" }
        puts $out "  u_slice_$chain"
        foreach inst $after { puts $out "  [$inst getName]" }
        puts [format "scan: chain %d has %d top flops, %d before slice %d, longest step %.1f um%s" $chain $length \
            [llength $before] $chain [expr {$longest / 1000.0}] \
            [expr {$chain == $ahb_chain ? ", the AHB domain's [llength $ahb_flops] among them" : ""}]]
    }
    close $out
}

# Move the buffers of the scan ports onto their pins, since they were placed
# while the ports still led to the slices
proc move_scan_port_buffers {count} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set bterm [$block findBTerm $name]
            lassign [point_of_bterm $bterm] x y
            set x [expr {max($x, [$core xMin])}]
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    $inst setLocation $x $y
                    incr moved
                }
            }
        }
    }
    puts "scan: $moved port buffers moved to their pins"
}
