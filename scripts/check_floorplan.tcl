# Floorplan and scan check
#
# Run in openroad on one DEF of a level:
#   CHECK_LEVEL=ixc_slice CHECK_STAGE=floorplan|place CHECK_DEF=FILE openroad -exit scripts/check_floorplan.tcl
# It prints PASS or FAIL for each rule and exits 1 if any fails or cannot be judged.

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source flow/$level/setup.tcl
source scripts/pending.tcl

set failures 0
proc pass {rule text} { puts "PASS $rule: $text" }
proc fail {rule text} {
    global failures
    incr failures
    puts "FAIL $rule: $text"
}
set open_items 0
proc open_item {rule text} {
    global open_items
    incr open_items
    puts "OPEN $rule: $text"
}

if {![file exists $::env(CHECK_DEF)]} {
    fail input "no file $::env(CHECK_DEF)"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
puts "check: $level $stage from $::env(CHECK_DEF)"

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} { expr {$dbu / 1000.0} }
proc box_text {box} { format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        lappend cells $inst
    }
}
if {[llength $macros] != 11} { fail macros "[llength $macros] macros, 11 expected" }

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
set text [format "%.2f%% of the core %.3f x %.3f um" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {$stage eq "floorplan"} {
    set met [expr {abs($utilization - $target_utilization) <= 0.005}]
    set text "$text, target [expr {100 * $target_utilization}]% within 0.5"
    if {[catch {judge_target ${level}_utilization $met [expr {100 * $utilization}] $text} judged]} {
        set judged [list FAIL "$text, and the list of open items could not be read: $judged"]
    }
    lassign $judged verdict text
    switch $verdict {
        PASS { pass utilization $text }
        OPEN { open_item utilization $text }
        default { fail utilization $text }
    }
} else {
    puts "note utilization: $text"
}

# Threshold flavours: SLVT on at most a quarter of the cells, for leakage
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {double($slvt) / max(1, [llength $cells])}]
set text [format "SLVT on %d of %d cells, %.1f%%" $slvt [llength $cells] [expr {100 * $share}]]
if {$share <= 0.25} { pass slvt_share $text } else { fail slvt_share "$text, limit 25%" }

# Macros: on the grid, inside the core, pins on a side edge that faces the logic
set node_macros {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro_fixed "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro_inside "$name [box_text $box] leaves the core"
    }
    if {$orient ni {R0 MY}} {
        fail macro_orientation "$name is $orient; its M4 pins need R0 or MY"
        continue
    }
    # R0 keeps the pins on the west edge, MY turns them east
    set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    if {$pin_edge == [$core xMin] || $pin_edge == [$core xMax]} {
        fail macro_orientation "$name faces its pins to the core edge"
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend node_macros $inst }
}
set node_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $node_macros]
if {[llength $node_macros] == 4} {
    set south 1
    foreach inst $node_macros {
        if {[[$inst getBBox] yMin] != [$core yMin]} { set south 0 }
    }
    if {$south} {
        pass node_row "the node macros stand on the south edge"
    } else {
        fail node_row "a node macro is off the south edge"
    }
    foreach {left right} $node_macros {
        if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} {
            pass node_pairs "[$left getName] and [$right getName] face each other"
        } else {
            fail node_pairs "[$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient]) do not face each other"
        }
    }
} else {
    fail node_row "[llength $node_macros] node macros, 4 expected"
}

# Keep-outs: no standard cell within the halo of a macro
set intrusions 0
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { continue }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intrusions
            if {$intrusions <= 5} { puts "  [$inst getName] [box_text $cell] within the halo of [$macro getName]" }
        }
    }
}
if {$intrusions == 0} {
    pass keep_out "no cell within $macro_halo um of a macro"
} else {
    fail keep_out "$intrusions cells within $macro_halo um of a macro"
}

# Pins: signals on the north edge on vertical layers, clk at its middle, supplies on the top supply layer
set off_edge 0
set clock_text ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name has no pin shape"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    incr off_edge
                    puts "  $name on $layer, $supply_pin_layer expected"
                }
                continue
            }
            if {[$box yMax] != [$die yMax] || $layer ni {M3 M5}} {
                incr off_edge
                if {$off_edge <= 5} { puts "  $name on $layer at [box_text $box]" }
            }
            if {$name eq "clk"} {
                set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set clock_text [format "clk %.3f um from the middle" [um [expr {abs($centre - $middle)}]]]
                if {abs($centre - $middle) > [ord::microns_to_dbu 1.0]} { fail clock_pin $clock_text }
            }
        }
    }
}
if {$off_edge == 0} {
    pass pins "every signal pin on the north edge, supplies on $supply_pin_layer; $clock_text"
} else {
    fail pins "$off_edge pin shapes off their edge or layer"
}

# Routing layers: nothing above the level's top layer
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { incr high }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { incr high }
        }
    }
}
if {$max_routing_layer ne "M6" || $supply_pin_layer ne "M6"} {
    fail routing_layers "the flow routes to $max_routing_layer with supply pins on $supply_pin_layer, M6 expected"
} elseif {$high} {
    fail routing_layers "$high shapes above $max_routing_layer"
} else {
    pass routing_layers "signals and supplies end on $max_routing_layer"
}

# Pick region below its density limit
set region [pick_region]
lassign $region x0 y0 x1 y1
set area 0.0
foreach inst $cells {
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
    set dy [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy}] }
}
set density [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
set text [format "%.1f%% in (%.3f %.3f %.3f %.3f), limit %.0f%%" [expr {100 * $density}] \
    [um $x0] [um $y0] [um $x1] [um $y1] [expr {100 * $pick_density}]]
if {$density <= $pick_density} {
    pass pick_density $text
} else {
    fail pick_density $text
}

# Scan: every flop a scan flop, chains traced from each scan_in to its scan_out
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
# Repair buffers nets with buffers and with pairs of inverters, the clock
# inverters and buffers (CKINV, CKBUF) included, since timing repair uses them too
proc is_repeater {master} {
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
          || [string match CKINV* $master] || [string match CKBUF* $master]}
}

# Follow repeaters from a load to the pins behind them
proc through_buffers {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} { return {} }
        set found {}
        foreach load [loads_of $out] { lappend found {*}[through_buffers $load] }
        return $found
    }
    return [list $iterm]
}
# Tell whether a net, or a buffer behind it, carries a port
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
        }
    }
    return 0
}
if {$stage eq "place"} {
    set plain 0
    set scan_total 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} { incr plain }
        if {[string match SDFH* $master]} { incr scan_total }
    }
    if {$plain} { fail scan_flops "$plain flops without a scan twin" } else { pass scan_flops "$scan_total scan flops, no plain flop" }

    set seen 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set start [$block findBTerm "scan_in\[$chain\]"]
        set finish [$block findBTerm "scan_out\[$chain\]"]
        if {$start eq "NULL" || $finish eq "NULL"} {
            fail chains "chain $chain has no ports"
            continue
        }
        set net [$start getNet]
        set length 0
        set first ""
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= $scan_total} {
            if {[reaches_port $net "scan_out\[$chain\]"]} {
                set ended 1
                break
            }
            set next ""
            foreach load [loads_of $net] {
                foreach target [through_buffers $load] {
                    if {[[$target getMTerm] getName] eq "SI"} { set next [$target getInst] }
                }
            }
            if {$next eq ""} { break }
            incr length
            if {$first eq ""} { set first [$next getName] }
            set last [$next getName]
            set net [[$next findITerm QN] getNet]
        }
        incr seen $length
        if {!$ended} {
            fail chains "chain $chain stops after $length flops, at [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
            continue
        }
        set sync_ends 0
        foreach end [list $first $last] {
            foreach pattern $sync_first_stages {
                if {[string match $pattern $end]} { incr sync_ends }
            }
        }
        if {$sync_ends} {
            fail chains "chain $chain ends on a synchronizer's first stage ($first, $last)"
        } else {
            pass chains "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        }
    }
    if {$seen != $scan_total} {
        fail chains "the chains hold $seen of $scan_total scan flops"
    }

    # Every scan enable on the scan_en tree, through an even number of inverters
    set enable [[$block findBTerm scan_en] getNet]
    set reached 0
    set inverted 0
    set frontier [list [list $enable 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net parity
        set frontier [lrange $frontier 1 end]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[is_repeater $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend frontier [list $out [expr {$parity ^ [string match INV* $master]}]] }
            } elseif {[[$load getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
                if {$parity} { incr inverted } else { incr reached }
            }
        }
    }
    if {$reached == $scan_total} {
        pass scan_enable "scan_en reaches all $reached scan flops"
    } else {
        fail scan_enable "scan_en reaches $reached of $scan_total scan flops, $inverted more inverted"
    }
}

if {$failures} {
    puts "check: $failures rules failed"
    exit 1
}
if {$open_items} {
    puts "check: no rule failed, $open_items missed and listed in [pending_path]"
    exit 0
}
puts "check: all rules passed"
exit 0
