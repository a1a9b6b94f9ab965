# Setup repair on a routed ECO database that moves none of its placed cells

# Setup sizing in place, for a routed database that no other cell may move for
#
# A register at a path's end may take the SLVT flavour of its own size.
# The clock tree stays as it is: cells on the clock's paths are not taken.
# Along the worst paths below the margin, each driver may take a stronger cell
# of its own function and threshold flavour, but only if the wider outline fits
# into free sites on its right within its row: the cell keeps its origin and
# no other cell moves. Fill cells must be out of the database. A change stays
# only if the path's slack rises by at least a tenth of a picosecond while the
# worst setup slack does not fall and the worst hold slack stays at or above
# the hold floor. Returns the nets of the resized cells.
proc size_up_in_place {margin_ps hold_floor_ps max_changes} {
    global dont_use_cells
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Free sites: the row segments, and the cells standing in each row
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set standing [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
        if {[is_fill [[$inst getMaster] getName]]} { error "size_up_in_place: fill cell [$inst getName] still placed" }
        set box [$inst getBBox]
        dict for {y spans} $segments {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend standing $y [list [$box xMin] [$box xMax] [$inst getName]]
            }
        }
    }

    # Families: masters of one function and flavour, by width
    set families [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $name - base - - tag]} { continue }
            set barred 0
            foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set barred 1 } }
            if {$barred} { continue }
            dict lappend families ${base}_$tag $name
        }
    }

    set touched [dict create]
    set changes 0
    set stuck [dict create]
    set worst_setup [sta::worst_slack -max]
    puts [format "size_up_in_place: worst setup %.1f ps, margin %.1f ps" $worst_setup $margin_ps]
    while {$changes < $max_changes} {
        set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
            -slack_max [sta::time_ui_sta $margin_ps] -sort_by_slack]
        set target ""
        foreach end $ends {
            set key [get_full_name [$end pin]]
            if {![dict exists $stuck $key]} { set target $end; break }
        }
        if {$target eq ""} { break }
        set end_pin [$target pin]
        set key [get_full_name $end_pin]
        set end_slack [sta::time_sta_ui [$target slack]]

        # Drivers along the path, the slowest stage first
        # The clock tree is frozen: only the drivers after the startpoint count
        set start_name [get_full_name [get_property $target startpoint]]
        set stages {}
        set previous ""
        set launched 0
        foreach pin [lreverse [[$target path] pins]] {
            set arrival [get_property $pin arrival_max]
            if {!$launched} {
                if {[get_full_name $pin] eq $start_name} { set launched 1; set previous $arrival }
                continue
            }
            if {[get_property $pin direction] eq "output" && $previous ne ""} {
                set cell [get_cells -of_objects $pin]
                if {[llength $cell] == 1} {
                    lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell]]
                }
            }
            set previous $arrival
        }
        set improved 0
        # A register at the endpoint may take the fastest flavour of its own
        # size, whose outline and pins are the same
        set end_cell [get_cells -of_objects $end_pin]
        set end_inst [$block findInst [get_full_name $end_cell]]
        if {$end_inst ne "NULL" && [[$end_inst getMaster] isSequential] && ![$end_inst isDoNotTouch]} {
            set end_master [[$end_inst getMaster] getName]
            if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $end_master - end_base]} {
                set twin ${end_base}_ASAP7_75t_SL
                if {[$db findMaster $twin] ne "NULL" && [replace_cell [get_full_name $end_cell] $twin]} {
                    set path_slack [get_property $end_pin slack_max]
                    if {$path_slack > $end_slack + 0.1 && [sta::worst_slack -max] >= $worst_setup - 0.05 \
                            && [sta::worst_slack -min] >= $hold_floor_ps} {
                        puts [format "size_up_in_place: %s %s to %s, %s %.1f to %.1f ps" \
                            [get_full_name $end_cell] $end_master $twin $key $end_slack $path_slack]
                        set worst_setup [sta::worst_slack -max]
                        set end_slack $path_slack
                        set improved 1
                        incr changes
                    } else {
                        replace_cell [get_full_name $end_cell] $end_master
                    }
                }
            }
        }
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set name [lindex $stage 1]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} { continue }
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $master - base - - tag]} { continue }
            if {![dict exists $families ${base}_$tag]} { continue }
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            # Room on the right: the next cell in the row or the end of its segment
            set limit -1
            foreach span [dict get $segments $y] {
                if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $width} { set limit [lindex $span 1] }
            }
            if {$limit < 0} { continue }
            foreach other [dict get $standing $y] {
                lassign $other x0 x1 other_name
                if {$other_name ne $name && $x0 >= $x && $x0 < $limit} { set limit $x0 }
            }
            # Time every candidate that fits; take the narrowest within half a
            # picosecond of the best
            set tried {}
            foreach candidate [dict get $families ${base}_$tag] {
                if {$candidate eq $master} { continue }
                set cell [$db findMaster $candidate]
                if {[$cell getWidth] < $width || $x + [$cell getWidth] > $limit} { continue }
                if {![replace_cell $name $candidate]} { continue }
                set path_slack [get_property $end_pin slack_max]
                set setup [sta::worst_slack -max]
                set hold [sta::worst_slack -min]
                if {$path_slack > $end_slack + 0.1 && $setup >= $worst_setup - 0.05 && $hold >= $hold_floor_ps} {
                    lappend tried [list $candidate [$cell getWidth] $path_slack $setup]
                }
            }
            replace_cell $name $master
            if {![llength $tried]} { continue }
            set best [lindex [lsort -real -decreasing -index 2 $tried] 0 2]
            set chosen {}
            foreach entry [lsort -integer -increasing -index 1 $tried] {
                if {[lindex $entry 2] >= $best - 0.5} { set chosen $entry; break }
            }
            lassign $chosen candidate new_width path_slack setup
            replace_cell $name $candidate
            puts [format "size_up_in_place: %s %s to %s, %s %.1f to %.1f ps" \
                $name $master $candidate $key $end_slack [get_property $end_pin slack_max]]
            set worst_setup [sta::worst_slack -max]
            set end_slack [get_property $end_pin slack_max]
            set improved 1
            incr changes
            # The cell now stands wider in its row
            set spans {}
            foreach other [dict get $standing $y] {
                if {[lindex $other 2] eq $name} { set other [list $x [expr {$x + $new_width}] $name] }
                lappend spans $other
            }
            dict set standing $y $spans
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
            }
        }
        if {!$improved} { dict set stuck $key 1 }
    }
    puts [format "size_up_in_place: %d cells sized up, worst setup %.1f ps, %d endpoints left as they are" \
        $changes [sta::worst_slack -max] [dict size $stuck]]
    return $touched
}

# Buffers at the loads of nets whose routed wire is slow, on the worst paths
#
# Where a wire on a path below the margin takes at least min_wire_ps from its
# driver's output to a load (a long or detoured route), a buffer goes at the
# centre of the net's loads and drives them all, so that the long run becomes a
# net of two pins. The buffers stand at their targets for the caller's
# legalization. Returns the new buffers' names.
proc buffer_slow_wires {margin_ps min_wire_ps max_buffers} {
    set block [ord::get_db_block]
    set done [dict create]
    set added {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $margin_ps] -sort_by_slack]
    foreach end $ends {
        if {[llength $added] >= $max_buffers} { break }
        set driver ""
        set driver_arrival 0
        foreach pin [lreverse [[$end path] pins]] {
            set arrival [get_property $pin arrival_max]
            set direction [get_property $pin direction]
            if {$direction eq "output" && ![get_property $pin is_port]} {
                set driver $pin
                set driver_arrival $arrival
                continue
            }
            if {$direction ne "input" || $driver eq "" || [get_property $pin is_port]} { continue }
            set wire [expr {$arrival - $driver_arrival}]
            set net [get_nets -of_objects $pin]
            set net_name [get_full_name $net]
            set driver_name [get_full_name $driver]
            set driver ""
            if {$wire < $min_wire_ps || [dict exists $done $net_name]} { continue }
            dict set done $net_name 1
            set db_net [$block findNet $net_name]
            if {[$db_net getSigType] in {CLOCK POWER GROUND}} { continue }
            set sx 0.0
            set sy 0.0
            set loads 0
            foreach iterm [$db_net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set box [[$iterm getInst] getBBox]
                set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
                set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
                incr loads
            }
            # A single load gains nothing from a buffer beside it
            if {$loads < 2 || [llength [$db_net getBTerms]]} { continue }
            set tag SL
            regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_cells -of_objects [get_pins $driver_name]] ref_name] - tag
            set x [ord::dbu_to_microns [expr {round($sx / $loads)}]]
            set y [ord::dbu_to_microns [expr {round($sy / $loads)}]]
            set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$tag -net $net -location [list $x $y] \
                -buffer_name wire_buffer -net_name wire_net]
            set name [get_full_name $buffer]
            lappend added $name
            puts [format "buffer_slow_wires: %s at (%.1f, %.1f) on %s, %d loads, %.1f ps of wire to %s" \
                $name $x $y $net_name $loads $wire [get_full_name $pin]]
        }
    }
    puts "buffer_slow_wires: [llength $added] buffers"
    return $added
}
