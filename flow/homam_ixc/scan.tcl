# Top scan chains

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

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { break }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { break }
        set net [$input getNet]
    }
    return ""
}

# Chain i enters slice i straight from scan_in[i] and passes its four chains
# as the RTL connects them. Only then does it run through top flops, from the
# slice's pin edge to a flop near scan_out[i], so the stitch rewires no slice
# pin. Where the chain passes from one clock to the other, a lockup latch
# clocked by the launching flop's clock holds the bit for half a shift cycle.
#
# The chain through the AHB domain enters it from a core register that
# matches entry_patterns and leaves it from an AHB register that matches
# exit_patterns, so it changes clock beside the registers whose functional
# paths already cross between the clocks.
proc stitch_top_chains {count sync_patterns entry_patterns exit_patterns record} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

    # Pins of each chain: the slice's last scan output and the top's scan output
    for {set chain 0} {$chain < $count} {incr chain} {
        set slice($chain) [$block findInst u_slice_$chain]
        set out_port($chain) [$block findBTerm "scan_out\[$chain\]"]
        set slice_out($chain) [$slice($chain) findITerm "scan_out\[3\]"]
        set anchor($chain) [point_of_iterm $slice_out($chain)]
    }

    # Clock domain of every scan flop
    set flops [scan_flops]
    set domain [dict create]
    foreach inst $flops {
        dict set domain $inst [clock_root [$inst findITerm CLK]]
    }

    # Tails: the free core flops nearest each scan output, off the synchronizers' first stages
    set taken [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        set point [point_of_bterm $out_port($chain)]
        set best ""
        set best_distance 0
        foreach inst $flops {
            if {[dict exists $taken $inst] || [dict get $domain $inst] ne "clk"} { continue }
            if {[matches_any [$inst getName] [concat $sync_patterns $entry_patterns]]} { continue }
            set d [distance $point [inst_center $inst]]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
        dict set taken $best 1
        set tail($chain) $best
    }

    # The AHB domain's flops go to one chain as a single run, so that the
    # chain changes clock only twice
    set ahb_flops {}
    set core_flops {}
    set entries {}
    foreach inst $flops {
        if {[dict exists $taken $inst]} { continue }
        if {[dict get $domain $inst] eq "hclk"} {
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
    set lockups 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set tail_point [inst_center $tail($chain)]
        set order [nearest_tour $members($chain) $anchor($chain)]

        # Put the AHB run where it adds the least wire
        if {$chain == $ahb_chain} {
            set at [cheapest_insert $order $anchor($chain) $tail_point \
                [inst_center [lindex $ahb_order 0]] [inst_center [lindex $ahb_order end]]]
            set order [linsert $order $at {*}$ahb_order]
        }
        lappend order $tail($chain)

        # Hand the slice's load on the way to the scan output over to the tail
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

        # Join the stages from the slice on, with a lockup latch wherever the clock changes
        set stages [list u_slice_$chain]
        set from_clock [$slice($chain) findITerm clk]
        set from_net $net
        set from_point $anchor($chain)
        set chain_lockups 0
        foreach inst $order {
            set to_si [$inst findITerm SI]
            if {[clock_root $from_clock] ne [dict get $domain $inst]} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$chain_lockups]
                [$latch findITerm CLK] connect [$from_clock getNet]
                [$latch findITerm D] connect $from_net
                set from_net [output_net $latch Q]
                lassign $from_point x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                lappend stages [$latch getName]
                incr chain_lockups
            }
            $to_si connect $from_net
            lappend stages [$inst getName]
            set from_clock [$inst findITerm CLK]
            set from_net [output_net $inst QN]
            set from_point [inst_center $inst]
        }
        incr lockups $chain_lockups

        # Measure the longest step between neighbours on the chain
        set longest 0
        set run [concat [list $anchor($chain)] [lmap inst $order { inst_center $inst }] \
            [list [point_of_bterm $out_port($chain)]]]
        for {set k 1} {$k < [llength $run]} {incr k} {
            set longest [expr {max($longest, [distance [lindex $run [expr {$k - 1}]] [lindex $run $k]])}]
        }

        set length [llength $order]
        puts $out "chain $chain $length scan_in\[$chain\] u_slice_$chain scan_out\[$chain\]"
        foreach name $stages { puts $out "  $name" }
        puts [format "scan: chain %d has slice %d and %d top flops, %d lockup latches, longest step %.1f um%s" \
            $chain $chain $length $chain_lockups [expr {$longest / 1000.0}] \
            [expr {$chain == $ahb_chain ? ", the AHB domain's [llength $ahb_flops] among them" : ""}]]
    }
    close $out

    # Tie the latches to the grid
    if {$lockups} { global_connect }
    puts "scan: $lockups lockup latches"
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
