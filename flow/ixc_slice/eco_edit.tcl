# Edits of a functional ECO on a routed database

set eco_new_flops {}
set eco_changed_nets {}
set eco_removed {}
set eco_held_cells {}
set eco_held_nets {}

# Worst setup and hold slack at each corner
proc slack_figures {} {
    set figures [dict create]
    foreach corner {SS FF} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
            dict set figures ${check}_${corner}_ps [format %.1f $slack]
        }
    }
    dict set figures text [format "setup %s ps at SS (%s at FF), hold %s ps at FF (%s at SS)" \
        [dict get $figures setup_SS_ps] [dict get $figures setup_FF_ps] \
        [dict get $figures hold_FF_ps] [dict get $figures hold_SS_ps]]
    return $figures
}

# Master and place of every cell
proc placement_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# A cell of the start that stands where it stood, with the same width
proc same_place {start inst} {
    set name [$inst getName]
    if {![dict exists $start $name]} { return 0 }
    lassign [dict get $start $name] master x y
    if {[list $x $y] ne [$inst getLocation]} { return 0 }
    expr {[[[ord::get_db] findMaster $master] getWidth] == [[$inst getMaster] getWidth]}
}

# The same, and of the same cell but for its threshold flavour, so with the same pins
proc same_pins {start inst} {
    if {![same_place $start $inst]} { return 0 }
    set was [lindex [dict get $start [$inst getName]] 0]
    expr {[regsub {_(L|R|SL)$} $was ""] eq [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""]}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_fill {master_name} {
    regexp {^(FILLER|DECAP)} $master_name
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a scan path from a net to the next stage: the SI pin of a scan flop,
# or the first cell input on the way to a scan output
# Repair put inverter pairs and delay cells on some of these paths, so the
# path is followed through every cell with one input.
proc scan_next {net} {
    set queue [list [list $net ""]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net entry
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        if {$entry ne ""} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port $entry] }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                return [list flop $iterm]
            }
            set inputs 0
            foreach other [$inst getITerms] { if {[$other isInputSignal]} { incr inputs } }
            set output [output_iterm $inst]
            if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} { continue }
            lappend queue [list [$output getNet] [expr {$entry eq "" ? $iterm : $entry}]]
        }
    }
    return {}
}

# Trace each chain from its input port, count its stages and write the record
proc trace_scan_chains {input_port output_port count {record ""}} {
    set block [ord::get_db_block]
    set lengths {}
    set listing {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "$input_port\[$chain\]"] getNet]
        set order {}
        while 1 {
            set next [scan_next $net]
            if {![llength $next]} {
                foreach iterm [$net getITerms] {
                    puts "scan: [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
                }
                error "scan: chain $chain stops after [llength $order] stages"
            }
            lassign $next kind iterm
            if {$kind eq "port"} { break }
            set flop [$iterm getInst]
            lappend order [$flop getName]
            if {[llength $order] > 100000} { error "scan: chain $chain does not end" }
            set net [[$flop findITerm QN] getNet]
        }
        lappend lengths [llength $order]
        lappend listing "chain $chain [llength $order] $input_port\[$chain\] $output_port\[$chain\]"
        foreach name $order { lappend listing "  $name" }
        puts "scan: chain $chain has [llength $order] stages"
    }
    if {$record ne ""} {
        set out [open $record w]
        puts $out [join $listing \n]
        close $out
    }
    return $lengths
}

# Net of a patch reference: db:NAME, new:NAME or pin:CELL:PIN
proc patch_net {ref} {
    set block [ord::get_db_block]
    if {![regexp {^(db|new|pin):(.*)$} $ref -> kind name]} { error "eco: bad net reference $ref" }
    switch $kind {
        db {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name in the database" }
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        pin {
            regexp {^(.*):([^:]+)$} $name -> cell pin
            set iterm [[find_cell $cell] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_b_[incr ::eco_net_count]]
                $iterm connect $net
            }
        }
    }
    lappend ::eco_changed_nets [$net getName]
    return $net
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the database" }
    return $inst
}

proc find_pin {cell pin} {
    set iterm [[find_cell $cell] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $cell" }
    return $iterm
}

# Apply the patch, then remove the registers it drops and the gates left dead
proc apply_eco_patch {file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set dead {}
    set removals {}
    set counts [dict create]
    foreach line $lines {
        set words [split $line]
        set verb [lindex $words 0]
        dict incr counts $verb
        switch $verb {
            cell {
                lassign $words - name master
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
            }
            flop {
                lassign $words - name master source
                set twin [scan_twin $master]
                if {$twin eq ""} { error "eco: $master has no scan twin" }
                set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
                lappend ::eco_new_flops $inst $source
            }
            pin {
                lassign $words - cell pin ref
                [find_pin $cell $pin] connect [patch_net $ref]
            }
            move - rewire {
                lassign $words - cell pin ref
                set iterm [find_pin $cell $pin]
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    lappend dead [$old getName]
                    lappend ::eco_changed_nets [$old getName]
                    $iterm disconnect
                }
                set net [patch_net $ref]
                $iterm connect $net
                lappend dead [$net getName]
            }
            join {
                lassign $words - from to
                set source [patch_net $from]
                set target [patch_net $to]
                foreach iterm [$source getITerms] {
                    $iterm disconnect
                    $iterm connect $target
                }
                foreach bterm [$source getBTerms] {
                    $bterm disconnect
                    $bterm connect $target
                }
                odb::dbNet_destroy $source
            }
            remove {
                lappend removals [lindex $words 1]
            }
            default {
                error "eco: unknown patch line: $line"
            }
        }
    }
    dict for {verb count} $counts { puts "eco: patch has $count $verb lines" }

    # Close each dropped register's gap in its scan chain, then remove it
    set outputs {}
    foreach name $removals {
        set inst [find_cell $name]
        set next [scan_next [[$inst findITerm QN] getNet]]
        set input [[$inst findITerm SI] getNet]
        if {[llength $next]} {
            set iterm [lindex $next 1]
            lappend ::eco_changed_nets [[$iterm getNet] getName] [$input getName]
            lappend dead [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $input
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            lappend ::eco_changed_nets [$net getName]
            if {[$iterm isOutputSignal]} { lappend outputs [$net getName] } else { lappend dead [$net getName] }
        }
        lappend ::eco_removed $name
        odb::dbInst_destroy $inst
        puts "eco: removed register $name"
    }
    sweep_dead $dead

    # Tie low what still reads a dropped register's output
    # The patch leaves such a reader only where the new logic masks it, which
    # the equivalence check then proves.
    foreach name $outputs {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set readers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend readers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        if {![llength $readers] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] eco_b_tie_[$net getName]]
        [$tie findITerm L] connect $net
        puts "eco: [join $readers {, }] read the dropped register output $name, now tied low"
    }
}

# Remove the gates whose outputs read nowhere, and the gates that only fed them
proc sweep_dead {names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        set readers 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
        if {$readers || [llength [$net getBTerms]]} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} { continue }
            set live 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} { set live 1 }
            }
            if {$live} { continue }
            foreach other [$inst getITerms] {
                set input [$other getNet]
                if {[$other isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                    lappend names [$input getName]
                    lappend ::eco_changed_nets [$input getName]
                }
            }
            lappend ::eco_removed [$inst getName]
            odb::dbInst_destroy $inst
            incr removed
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    puts "eco: $removed dead gates removed"
}

# Centre of the placed cells that share a net with a cell
proc cell_target {inst {fanout_limit 30}} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        set others [$net getITerms]
        if {[llength $others] > $fanout_limit} { continue }
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} { continue }
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Connect a new flop to the nearest leaf net of its own clock: a net that
# clocks other flops and leads back to the clock port, or to the named clock
# gate, through buffers alone
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver [output_iterm_of_net $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} { return "" }
        set input ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
        if {$input eq "" || $input eq "NULL"} { return "" }
        set net $input
    }
    return ""
}

proc output_iterm_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc connect_clock_leaf {flop source} {
    set want [expr {$source eq "clk" ? "port" : $source}]
    lassign [$flop getLocation] x y
    set best ""
    set nearest Inf
    set roots [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $flop || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} { continue }
        set name [$net getName]
        if {![dict exists $roots $name]} { dict set roots $name [clock_root $net] }
        if {[dict get $roots $name] ne $want} { continue }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} { error "eco: no clock leaf of $source for [$flop getName]" }
    [$flop findITerm CLK] connect $best
    lappend ::eco_changed_nets [$best getName]
    set driver [[output_iterm_of_net $best] getInst]
    puts [format "eco: %s clocked from %s (%s), nearest sink %.1f um away" [$flop getName] [$best getName] \
        [[$driver getMaster] getName] [ord::dbu_to_microns $nearest]]
}

# Put a new scan flop into the chain right after the nearest scan flop
proc join_scan_chain {flop enable_port} {
    lassign [$flop getLocation] x y
    set best ""
    set nearest Inf
    foreach inst [scan_flops] {
        if {$inst eq $flop || [[$inst findITerm SI] getNet] eq "NULL"} { continue }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "eco: no scan flop near [$flop getName]" }
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set next [scan_next [[$best findITerm QN] getNet]]
    if {![llength $next]} { error "eco: the chain of [$best getName] cannot be followed" }
    set iterm [lindex $next 1]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $net
    lappend ::eco_changed_nets [$net getName] [[[$flop findITerm QN] getNet] getName] [[[$best findITerm SE] getNet] getName]
    puts "eco: [$flop getName] joins the chain after [$best getName]"
}

# Take the fill cells out, remembering where they stood
proc take_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_fill $master]} { continue }
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return $fillers
}

# Lock every placed cell of the start that still stands in its place
proc lock_start_cells {start} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [same_place $start $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc unlock_cells {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Place every new, resized or moved cell, with the others locked
proc place_new_cells {start} {
    set held {}
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {[same_place $start $inst]} {
            if {$status eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } elseif {$status in {NONE UNPLACED}} {
            lappend free $inst
        }
    }

    # Start each unplaced cell at the centre of its neighbours, in rounds
    # A tie cell reads only nets of high fanout, so the last round takes those too.
    for {set round 0} {$round < 40 && [llength $free]} {incr round} {
        set waiting {}
        set fanout_limit [expr {$round < 39 ? 30 : 100000}]
        foreach inst $free {
            set target [cell_target $inst $fanout_limit]
            if {![llength $target]} { lappend waiting $inst; continue }
            $inst setLocation {*}$target
            $inst setPlacementStatus PLACED
        }
        set free $waiting
    }
    if {[llength $free]} { error "eco: [llength $free] new cells have no placed neighbour" }

    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Put back each fill cell that no placed cell now overlaps
proc put_back_fillers {fillers start} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[same_place $start $inst]} { continue }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    foreach filler $fillers {
        lassign $filler name master x y orient
        set cell [$db findMaster $master]
        set x1 [expr {$x + [$cell getWidth]}]
        set clash 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} { set clash 1; break }
            }
        }
        if {$clash} { continue }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    puts "eco: $kept of [llength $fillers] fill cells put back"
}

# Nets whose pins changed or moved
proc touched_nets {start} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach name $::eco_changed_nets { dict set names $name 1 }
    foreach inst [$block getInsts] {
        if {[same_pins $start $inst] || [is_fill [[$inst getMaster] getName]]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set names [$net getName] 1 }
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Hold every cell and net that repair must leave as it is: outside the new
# cells and the nets they touch (scope new), or only the clock tree, the
# registers and the macros (scope paths)
proc hold_outside_region {start scope} {
    set block [ord::get_db_block]
    set free_nets [dict create]
    if {$scope eq "new"} {
        foreach net [touched_nets $start] { dict set free_nets [$net getName] 1 }
    }
    set held_cells 0
    set free_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$scope eq "new"} {
            set hold [expr {[dict exists $start [$inst getName]] || $clock}]
        } else {
            set hold [expr {$clock || [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
        }
        if {$hold} {
            lappend ::eco_held_cells [sta::db_inst_to_sta $inst]
            incr held_cells
        } else {
            incr free_cells
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" || ($scope eq "new" && ![dict exists $free_nets [$net getName]])} {
            lappend ::eco_held_nets [sta::db_net_to_sta $net]
        }
    }
    set_dont_touch $::eco_held_cells
    set_dont_touch $::eco_held_nets
    puts "eco: repair of the $scope cells may change $free_cells cells, $held_cells cells and [llength $::eco_held_nets] nets held"
}

proc release_region {} {
    unset_dont_touch $::eco_held_cells
    unset_dont_touch $::eco_held_nets
    set ::eco_held_cells {}
    set ::eco_held_nets {}
}

# Cells added, removed, moved and resized against the start, fill apart
proc change_figures {start touched} {
    set now [placement_snapshot]
    set figures [dict create cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0 fill_added 0 fill_removed 0]
    dict for {name entry} $now {
        set fill [is_fill [lindex $entry 0]]
        if {![dict exists $start $name]} {
            dict incr figures [expr {$fill ? "fill_added" : "cells_added"}]
            continue
        }
        set was [dict get $start $name]
        if {[lindex $was 0] ne [lindex $entry 0]} { dict incr figures cells_resized }
        if {[lrange $was 1 2] ne [lrange $entry 1 2]} { dict incr figures cells_moved }
    }
    dict for {name entry} $start {
        if {![dict exists $now $name]} {
            dict incr figures [expr {[is_fill [lindex $entry 0]] ? "fill_removed" : "cells_removed"}]
        }
    }
    dict set figures nets_rerouted [llength $touched]
    return $figures
}
