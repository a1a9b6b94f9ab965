# Slice clock tree

source flow/ixc_slice/setup.tcl
open_stage $level place
set_opt_config -keep_port_buffers 1

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the clock wires as M5, which the tree's trunks use
set_wire_rc -clock -layer M5

# Take the memories off the clock net
# Built on one tree with the registers, the memories get a macro tree of their
# own that arrives far from the registers' mean, so they are hung on the
# registers' tree once it stands.
set block [ord::get_db_block]
set memory_clocks {}
foreach iterm [[$block findNet clk] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clocks [$iterm getInst] [$iterm getMTerm]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off the tree"

# Build the register tree from a strong root buffer, with a bound on skew
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 40

# Give each memory a clock buffer of its own, fed from the net above the
# nearest ungated leaf buffer, so that it arrives with the registers
# A leaf qualifies only if buffers alone lead back to the clock port, never a
# clock gate. Hung straight on a leaf, the memory's pin and wire slowed the
# clock edge of every register on that leaf.
proc ungated_leaf {driver} {
    while {[string match BUF* [[$driver getMaster] getName]]} {
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return 0 }
        if {[$input getName] eq "clk"} { return 1 }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { continue }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [set net [$iterm getNet]] eq "NULL"} { continue }
        set driver ""
        foreach source [$net getITerms] {
            if {[$source isOutputSignal]} { set driver [$source getInst] }
        }
        if {$driver eq "" || [dict exists $leaves [$driver getName]] || ![ungated_leaf $driver]} { continue }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { dict set leaves [$driver getName] [list [$input getNet] {*}[$driver getLocation]] }
        }
    }
}
if {![dict size $leaves]} { error "cts: no ungated leaf buffer of the register tree found" }

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feeder_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_feed_reach 30.0
set offset [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
set count 0
foreach {inst mterm} $memory_clocks {
    set pin [$inst findITerm [$mterm getName]]
    lassign [$pin getAvgXY] found x y
    set nearest Inf
    dict for {name leaf} $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest} { set nearest $distance; set parent $net; set px $lx; set py $ly }
    }

    # Place the buffer outside the macro's halo, on the side of its pin
    set box [$inst getBBox]
    set bx [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
    set master $buffer_master

    # Drive a memory far from every ungated leaf with a strong buffer beside
    # that leaf, so that the long wire hangs on a driver of its own and not on
    # the leaf's input net (node macro 0 arrived 41 ps late through a 94 um
    # stub of that net)
    if {$nearest > [ord::microns_to_dbu $memory_feed_reach]} {
        set master $feeder_master
        set bx $px
        set y $py
    }
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "cts: %s/%s gets %s from %s, %.1f um from the leaf" [$inst getName] [$mterm getName] \
        [$buffer getName] [$parent getName] [ord::dbu_to_microns $nearest]]
}
global_connect
detailed_placement
repair_clock_nets

# Count the port budgets from the tree's mean arrival, as sign-off does
set clock_tree_built 1
read_constraints $level func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the fast corner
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
report_figures $level cts [report_pick_loop]
save_stage $level cts
