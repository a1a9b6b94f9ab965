# Slice revision B repairs on the ECO's routed database

source flow/ixc_slice/setup.tcl
source flow/ixc_slice/eco_edit.tcl
source flow/common/size_up.tcl
source flow/ixc_slice/eco_setup.tcl

# Load the slow corner alone, as sign-off times slew
set flow_corners {SS}
set clock_tree_built 1
read_views
read_db build/ixc_slice_b/eco/ixc_slice.odb
read_constraints ixc_slice func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set folder build/ixc_slice_b/fix
set start [placement_snapshot]

# Size up the drivers of the pins that the open timer lists near the slew limit
# The router's timer reads these slews up to a fifth low, so the list comes
# from scripts/slow_pins.tcl at 90% of the limit.
set fillers [take_fillers]
global_route -start_incremental
set touched [size_up_slow_drivers $folder/slow_pins.txt]

# Place the resized cells with every other cell locked, then route their nets again
place_new_cells $start
put_back_fillers $fillers $start
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set fill_masters {}
foreach tag $vt_tags { lappend fill_masters FILLER*_ASAP7_75t_$tag DECAP*_ASAP7_75t_$tag }
filler_placement -prefix FIX_FILLER_ $fill_masters
global_connect
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
check_wiring

# Count what the router left
set report [open $folder/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "fix: $router_violations router violations left"

# Setup on the extracted wires: size in place and buffer slow wires
# The ECO's repair worked on global routes. On the routed wires, some drivers
# on the fill pick's paths are too weak, and some of revision A's nets that the
# ECO routed again took detours (one doubled to 148 um). Drivers grow into free
# sites on their right, so no other cell moves; a register at a path's end
# may take its SLVT twin; a slow wire gets a buffer at its loads, placed with
# every other cell locked. The changed nets are routed again, in up to two
# rounds.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup_first [sta::worst_slack -max]
puts "fix: setup [format %.1f $setup_first] ps at SS on the extracted wires, before the setup pass"
set closing_margin 10.0
set setup_now $setup_first
for {set round 1} {$round <= 2 && $setup_now < $closing_margin} {incr round} {
    set before_pass [placement_snapshot]
    set fillers [take_fillers]
    global_route -start_incremental
    set sized [size_up_in_place $closing_margin 10.0 200]
    set buffers [buffer_slow_wires 0.0 25.0 40]
    if {![dict size $sized] && ![llength $buffers]} {
        put_back_fillers $fillers $before_pass
        global_route -end_incremental
        global_connect
        puts "fix: setup round $round changed nothing"
        break
    }
    place_new_cells $before_pass
    put_back_fillers $fillers $before_pass
    set pass_nets [touched_nets $before_pass]
    foreach net $pass_nets { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    global_route -end_incremental
    filler_placement -prefix FIX${round}_FILLER_ $fill_masters
    global_connect
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_route -output_drc $folder/drc_setup$round.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    check_wiring
    set report [open $folder/drc_setup$round.rpt]
    set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    set pass [change_figures $before_pass {}]
    puts "fix: setup round $round, [dict size $sized] nets of sized cells, [llength $buffers] wire buffers, $pass"
    puts "fix: $router_violations router violations left"
    foreach net $pass_nets { dict set touched [$net getName] $net }
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set setup_now [sta::worst_slack -max]
    puts "fix: setup [format %.1f $setup_now] ps at SS on the extracted wires after setup round $round"
}

# Swap thresholds along the paths that miss setup on the extracted wires
# The ECO repairs on global routes, and the routed wires of the patch's long
# nets read up to 40 ps slower. The kit's threshold flavours of a cell share
# its outline and pins, so a swap moves no cell and changes no wire; the
# stage stops if a cell moved all the same.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup_routed [sta::worst_slack -max]
puts "fix: setup [format %.1f $setup_routed] ps at SS on the extracted wires"
if {$setup_routed < 0} {
    set before_swap [placement_snapshot]
    # A swap changes no area, but the repair weighs its gain against area as
    # well, and at its default weight took none
    set_opt_config -area_per_period 30
    repair_timing -setup -sequence vt_swap -setup_margin 12 -skip_placing_again
    set swaps [change_figures $before_swap {}]
    if {[dict get $swaps cells_moved] || [dict get $swaps cells_added] || [dict get $swaps cells_removed]} {
        error "fix: the threshold swaps moved, added or removed cells: $swaps"
    }
    puts "fix: [dict get $swaps cells_resized] cells given another threshold"
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $folder/limits.rpt
report_figures ixc_slice_b fix [list router_violations $router_violations nets_rerouted [dict size $touched]]
write_db $folder/ixc_slice.odb
write_def $folder/ixc_slice.def
write_verilog $folder/ixc_slice.v
puts "fix: saved $folder/ixc_slice.odb"
