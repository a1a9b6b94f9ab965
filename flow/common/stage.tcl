# Stage handling

# Read the technology, cells and macros, with the slow corner for setup and the fast one for hold
# Each corner gets its own libraries, since the timer would otherwise take the
# slow delays at the fast corner too. The memories have one typical view,
# read at both. A level's own blocks pass their views by corner in block_libs.
set flow_corners {SS FF}
proc read_views {{block_libs {}}} {
    global tech_lef cell_lefs macro_lefs flow_corners
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        set libs [concat [corner_libs $corner] [macro_libs]]
        if {[dict exists $block_libs $corner]} { lappend libs {*}[dict get $block_libs $corner] }
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
}

# Read a mode's constraints and the platform's wire values
# A name in the constraints that matches nothing stops the flow.
proc read_constraints {level mode} {
    global platform_dir
    with_output_to_variable text { read_sdc constraints/$level/$mode.sdc }
    puts -nonewline $text
    if {[regexp {STA-036[0-9][^\n]*not found} $text]} { error "constraints: a name in $mode.sdc matches nothing" }
    source $platform_dir/setRC.tcl
}

# Stop on an unconstrained endpoint, an illegal macro or an unconnected supply pin
proc check_flow_rules {} {
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "flow: the constraints leave paths untimed"
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    set floating 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
        }
    }
    if {$floating} { error "flow: $floating supply pins are unconnected" }
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: [$macro getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $macro} { continue }
            set them [$other getBBox]
            if {[$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
                error "flow: [$macro getName] overlaps [$other getName]"
            }
        }
    }
    puts "flow: every endpoint timed, [llength $macros] macros legal, every supply pin connected"
}

# Open the database that an earlier stage saved
proc open_stage {level stage} {
    read_views
    read_db build/$level/$stage/$level.odb
    read_constraints $level func
}

# Save the database and its DEF under the stage's folder
proc save_stage {level stage} {
    set folder build/$level/$stage
    file mkdir $folder
    write_db $folder/$level.odb
    write_def $folder/$level.def
    write_verilog $folder/$level.v
    puts "saved $folder/$level.odb"
}

# Sum the area of the placed instances by kind
proc area_by_kind {} {
    set block [ord::get_db_block]
    set sums [dict create cells 0.0 taps 0.0 macros 0.0 flops 0 count 0 slvt 0]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set sums macros [expr {[dict get $sums macros] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set sums taps [expr {[dict get $sums taps] + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            dict set sums cells [expr {[dict get $sums cells] + $area}]
            dict incr sums count
            if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr sums slvt }
            if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
                dict incr sums flops
            }
        }
    }
    return $sums
}

# Write one line of figures for the run table
proc report_figures {level stage {more {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set sums [area_by_kind]
    set used [expr {[dict get $sums cells] + [dict get $sums taps] + [dict get $sums macros]}]
    set figures [dict create \
        stage $stage \
        cells [dict get $sums count] \
        flops [dict get $sums flops] \
        slvt_pct [format %.1f [expr {100.0 * [dict get $sums slvt] / max(1, [dict get $sums count])}]] \
        cell_area_um2 [format %.1f [dict get $sums cells]] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]]
    if {[llength [all_clocks]]} {
        dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
        dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
        dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
    }
    set figures [dict merge $figures $more]
    file mkdir build/$level/$stage
    set out [open build/$level/$stage/figures.txt w]
    dict for {name value} $figures {
        puts $out "$name $value"
        puts "figure $name $value"
    }
    close $out
}

# Swap SLVT cells back to LVT, those with the most setup slack first, until
# SLVT is at most share_pct of the cells. A swap that leaves a pin of the
# cell under margin_ps of setup slack is taken back. LVT and SLVT cells share
# their footprints, so nothing moves.
proc limit_slvt {share_pct margin_ps} {
    set sums [area_by_kind]
    set allowed [expr {int(floor($share_pct / 100.0 * [dict get $sums count]))}]
    set excess [expr {[dict get $sums slvt] - $allowed}]
    puts [format "limit_slvt: %d SLVT of %d cells, %d allowed" [dict get $sums slvt] [dict get $sums count] $allowed]
    if {$excess <= 0} { return 0 }

    # Rank the SLVT cells by the setup slack at their outputs
    set ranked {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_SL $master]} { continue }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {![llength $outputs]} { continue }
        lappend ranked [list [get_property [lindex $outputs 0] slack_max] $cell $master]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]

    # Swap while the cell keeps its margin
    set swapped 0
    set refused 0
    foreach entry $ranked {
        if {$swapped >= $excess} { break }
        lassign $entry slack cell master
        if {$slack < $margin_ps} { break }
        set name [get_full_name $cell]
        set lvt [string range $master 0 end-2]L
        if {![replace_cell $name $lvt]} { incr refused; continue }
        set worst Inf
        foreach pin [get_pins -of_objects $cell] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $worst} { set worst $pin_slack }
        }
        if {$worst < $margin_ps} {
            replace_cell $name $master
            incr refused
        } else {
            incr swapped
        }
    }
    puts "limit_slvt: $swapped cells swapped to LVT, $refused taken back"
    return $swapped
}
