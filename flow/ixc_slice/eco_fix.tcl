# Slice revision B repairs on the ECO's routed database

source flow/ixc_slice/setup.tcl
source flow/ixc_slice/eco_edit.tcl
source flow/common/size_up.tcl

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
    repair_timing -setup -sequence vt_swap -setup_margin 3 -skip_placing_again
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
