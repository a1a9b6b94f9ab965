# Well tap reach and placement of one level

source flow/common/platform.tcl

proc finish {verdict text} {
    puts "$verdict taps: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    finish FAIL "no $name given"
}

set status [catch {
    set def [setting TAPS_DEF]
    set reach_um [setting TAPS_REACH_UM]
    set block_lefs [setting TAPS_BLOCK_LEFS none]
    if {![file readable $def]} { finish FAIL "cannot read $def" }

    # Read the cells, the macros and the layout
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    if {$block_lefs ne "none"} {
        foreach lef $block_lefs { read_lef $lef }
    }
    read_def $def
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]

    # Index the rows by their lower edge
    set rows {}
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        set row_height [expr {[$box yMax] - [$box yMin]}]
    }
    puts "taps: $def, [dict size $rows] row heights with rows, reach $reach_um um along each well"

    # Collect the taps and the cells of each row
    set taps {}
    set cells {}
    set unplaced 0
    set off_row 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} { continue }
        if {![$inst isPlaced]} {
            incr unplaced
            if {$unplaced <= 5} { puts "taps:   unplaced [$inst getName]" }
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        set inside 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span low high
                if {[$box xMin] >= $low && [$box xMax] <= $high} { set inside 1 }
            }
        }
        if {!$inside} {
            incr off_row
            if {$off_row <= 5} { puts "taps:   off every row [$inst getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns $y])" }
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict lappend taps $y [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            dict lappend cells $y [list [$inst getName] [$box xMin] [$box xMax]]
        }
    }

    # Measure each cell's distance to the nearest tap that shares each well
    # A tap contacts both wells of its own row, and each well is shared with
    # the abutting row on that side.
    proc nearest {taps_of_row low high} {
        set best Inf
        foreach x $taps_of_row {
            if {$x >= $low && $x <= $high} { return 0 }
            set distance [expr {min(abs($x - $low), abs($x - $high))}]
            if {$distance < $best} { set best $distance }
        }
        return $best
    }
    set worst 0
    set worst_cell ""
    set far 0
    set checked 0
    dict for {y members} $cells {
        set own [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
        set below [expr {[dict exists $taps [expr {$y - $row_height}]] ? [dict get $taps [expr {$y - $row_height}]] : {}}]
        set above [expr {[dict exists $taps [expr {$y + $row_height}]] ? [dict get $taps [expr {$y + $row_height}]] : {}}]
        foreach member $members {
            lassign $member name low high
            set lower_well [expr {min([nearest $own $low $high], [nearest $below $low $high])}]
            set upper_well [expr {min([nearest $own $low $high], [nearest $above $low $high])}]
            set distance [expr {max($lower_well, $upper_well)}]
            incr checked
            if {$distance > $worst} { set worst $distance; set worst_cell $name }
            if {$distance > $reach} {
                incr far
                if {$far <= 5} { puts "taps:   $name no tap within $reach_um um of a well" }
            }
        }
    }
    set worst_text [expr {$worst == Inf ? "a well with no tap in reach of its row" : "[format %.1f [ord::dbu_to_microns $worst]] um"}]
    puts "taps: $checked cells, [llength [join [dict values $taps]]] taps, worst distance to a tap $worst_text at $worst_cell"

    if {$unplaced || $off_row || $far} {
        finish FAIL "$unplaced cells unplaced, $off_row off every row, $far with no tap within $reach_um um of a well"
    }
    finish PASS "every cell placed on a row, with a tap within $reach_um um of each well"
} message]
if {$status} { finish FAIL "stopped: $message" }
