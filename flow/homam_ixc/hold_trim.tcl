# Hold buffers left in excess
#
# The hold repairs pad a path where its worst end needs it, at the first
# driver on the path whose loads all miss: for a path from a port that is the
# port's own net, ahead of its input buffer, so every register that the port
# feeds carries the padding of the one that needs most. The repair on the
# extracted wires then pads again where the repair on the global routes
# stopped short, on nets that the first padding did not reach. On the lane
# request paths this left up to eleven buffers, 345 ps at SS, where no end
# needed more than a few, and the top's worst setup paths were those lanes.
#
# trim_hold_buffers takes out, one buffer per path at a time, every hold
# buffer whose removal keeps the worst hold slack through it at or above the
# margin at each corner. A first test takes the buffer's slow delay against
# the worst hold slack over both corners, which is never less than the slack
# at either corner; a buffer that fails it but could pass is tested again at
# each corner, with that corner's worst path through it and the buffer's
# delay on that path.
# Buffers are taken in rounds: in a round no two stand on one path, so each
# test holds for every buffer taken with it, and the timer updates between
# rounds. A buffer whose loads lead to a scan input, a scan enable or a
# slice's scan pins stays: those paths are timed in the shift mode, which the
# routing stage does not load.

proc hold_trim_is_stop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    expr {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name]}
}

# Nets after a net, up to the registers, and whether a scan pin is among the loads
proc hold_trim_fanout {net limit} {
    set seen [dict create]
    set scan 0
    set frontier [list $net]
    while {[llength $frontier] && [dict size $seen] < $limit} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} { continue }
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[hold_trim_is_stop $inst]} {
                    if {$pin in {SI SE} || [string match scan_* $pin]} { set scan 1 }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match scan_* [$bterm getName]]} { set scan 1 }
            }
        }
        set frontier $next
    }
    if {[llength $frontier]} { set scan 1 }
    list [dict keys $seen] $scan
}

# Nets before a net, up to the registers and ports
proc hold_trim_fanin {net limit} {
    set seen [dict create]
    set frontier [list $net]
    while {[llength $frontier] && [dict size $seen] < $limit} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} { continue }
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                if {[hold_trim_is_stop $inst]} { continue }
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
                }
            }
        }
        set frontier $next
    }
    dict keys $seen
}

proc hold_trim_delay {inst} {
    set name [$inst getName]
    set delay 0.0
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_max_$edge]
        set out [get_property [get_pins $name/Y] arrival_max_$edge]
        if {[string is double -strict $in] && [string is double -strict $out]} {
            set delay [expr {max($delay, $out - $in)}]
        }
    }
    return $delay
}

# The fast delay of a buffer: its earliest arrivals, at the fast corner
proc hold_trim_fast_delay {inst} {
    set name [$inst getName]
    set delay ""
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        if {[string is double -strict $in] && [string is double -strict $out]} {
            set value [expr {$out - $in}]
            if {$delay eq "" || $value > $delay} { set delay $value }
        }
    }
    return $delay
}

# Whether taking a buffer out keeps the margin at each corner, by the worst
# hold path through it at that corner and the buffer's delay on that path
proc hold_trim_corners_allow {inst margin guard} {
    global flow_corners
    set name [$inst getName]
    foreach corner $flow_corners {
        set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y] \
            -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} { return 0 }
            set at_in ""
            set at_out ""
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                if {$pin eq "$name/A"} { set at_in [get_property $point arrival] }
                if {$pin eq "$name/Y"} { set at_out [get_property $point arrival] }
            }
            if {$at_in eq "" || $at_out eq ""} { return 0 }
            if {$slack - ($at_out - $at_in) - $guard < $margin} { return 0 }
        }
    }
    return 1
}

# Whether the driver before a buffer can take the buffer's loads: none of
# them farther from it than a reach, and no more loads than the fanout limit.
# A hold buffer that stands between a weak gate and a far register also
# drives that wire; taken out, it left a gate with an edge of 420 ps.
proc hold_trim_within_reach {inst reach fanout} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set driver ""
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] - x y; set driver [list $x $y] }
    }
    foreach bterm [$in_net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$driver eq ""} { return 0 }
    lassign $driver x0 y0
    set loads [expr {[llength [$in_net getITerms]] - 2}]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        lassign [$iterm getAvgXY] - x y
        if {[ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] > $reach} { return 0 }
    }
    if {[llength [$out_net getBTerms]]} { return 0 }
    expr {$loads <= $fanout}
}

proc hold_trim_slack {inst} {
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {![string is double -strict $slack]} { return "" }
    return $slack
}

# margin: hold slack to keep, ps; guard: allowance for the wire that joins the
# two nets, ps. Returns the count of buffers taken out.
proc trim_hold_buffers {margin guard {rounds 20}} {
    set block [ord::get_db_block]
    set cone_limit 400
    set reach 20.0
    set fanout 24
    set kept_for_scan [dict create]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} { continue }
            if {![string match BUF* [[$inst getMaster] getName]]} { continue }
            if {[dict exists $kept_for_scan [$inst getName]]} { continue }
            if {![hold_trim_within_reach $inst $reach $fanout]} { continue }
            set slack [hold_trim_slack $inst]
            if {$slack eq ""} { continue }
            set delay [hold_trim_delay $inst]
            if {$slack - $delay - $guard < $margin} {
                set fast [hold_trim_fast_delay $inst]
                if {$fast eq "" || $slack - $fast - $guard < $margin} { continue }
                if {![hold_trim_corners_allow $inst $margin $guard]} { continue }
            }
            lappend candidates [list $slack $inst]
        }
        set taken {}
        set marked [dict create]
        foreach item [lsort -real -decreasing -index 0 $candidates] {
            set inst [lindex $item 1]
            set in_net [[$inst findITerm A] getNet]
            set out_net [[$inst findITerm Y] getNet]
            if {[dict exists $marked [$in_net getName]] || [dict exists $marked [$out_net getName]]} { continue }
            lassign [hold_trim_fanout $out_net $cone_limit] after scan
            if {$scan} { dict set kept_for_scan [$inst getName] 1; continue }
            foreach name [concat $after [hold_trim_fanin $in_net $cone_limit]] { dict set marked $name 1 }
            lappend taken [$inst getName]
        }
        if {![llength $taken]} { break }
        remove_buffers [get_cells $taken]
        incr total [llength $taken]
        puts [format "hold trim: round %d, %d of %d candidates taken out, worst hold slack %.1f ps" \
            $round [llength $taken] [llength $candidates] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    puts "hold trim: $total buffers taken out, [dict size $kept_for_scan] kept on scan paths"
    return $total
}

# The nets on the worst setup path to each end under a slack, and the hold
# buffers on them that their drivers can do without
proc hold_trim_setup_paths {threshold} {
    set nets [dict create]
    set buffers [dict create]
    set ends 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold] {
        incr ends
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { dict set nets [get_full_name $net] $net }
            set inst [get_cells -quiet -of_objects $pin]
            if {![llength $inst] || ![string match hold* [get_full_name $inst]]} { continue }
            set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
            if {[hold_trim_within_reach $db_inst 20.0 24]} { dict set buffers [get_full_name $inst] 1 }
        }
    }
    list $ends $nets [dict keys $buffers]
}

# Move the hold padding off the worst setup paths: take out the hold buffers
# on the worst path to every end under the threshold, hold those paths' nets
# from the repair, and let it pad the short paths where they leave the setup
# path, at a register's input or on a branch of their own. Where a short path
# has no net of its own, a second repair with the nets free pads it as before.
proc unpad_setup_paths {threshold margin} {
    lassign [hold_trim_setup_paths $threshold] ends nets buffers
    if {![llength $buffers]} { puts "hold trim: no hold buffers on the $ends setup paths under $threshold ps"; return }
    remove_buffers [get_cells $buffers]
    lassign [hold_trim_setup_paths $threshold] - nets -
    set held [dict values $nets]
    set_dont_touch $held
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $held
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "hold trim: %d hold buffers taken off the worst paths of %d ends under %s ps, %d nets held, worst hold slack then %.1f ps" \
        [llength $buffers] $ends $threshold [llength $held] $worst]
    if {$worst < $margin - 0.5} {
        repair_timing -hold -hold_margin $margin
        puts [format "hold trim: repair with the nets free, worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
}
