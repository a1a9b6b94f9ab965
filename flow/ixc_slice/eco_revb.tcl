# Slice revision B on revision A's routed database

source flow/ixc_slice/setup.tcl
source flow/ixc_slice/eco_edit.tcl
set clock_tree_built 1
open_stage $level fix
set_propagated_clock [all_clocks]
set_opt_config -keep_port_buffers 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set folder build/ixc_slice_b/eco
file mkdir $folder

# Time revision A on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set slack_before [slack_figures]
set pick_before [report_pick_loop]
set start [placement_snapshot]
set chains_before [trace_scan_chains scan_in scan_out $scan_chains]
puts "eco: revision A, [dict get $slack_before text]"

# Copy the changed cones into the database and sweep the dead gates
global_route -start_incremental
apply_eco_patch $folder/patch.txt

# Give each new flop the nearest clock leaf of its own clock, then a place in a scan chain
foreach {flop source} $eco_new_flops {
    lassign [cell_target $flop] x y
    $flop setLocation $x $y
    connect_clock_leaf $flop $source
    join_scan_chain $flop scan_en
}

# Place the new cells, with every other cell locked
set fillers [take_fillers]
place_new_cells $start
put_back_fillers $fillers $start
puts "eco: after placing the patch, [change_figures $start {}]"

# Route the changed nets globally and time them on those routes
set touched [touched_nets $start]
foreach net $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: after the patch, before repair, [dict get [slack_figures] text]"

# Repair slew, load and setup on the new cells alone
# Revision A's cells stay locked through repair, whose own legalization
# otherwise shifts some of them, clock buffers too.
global_route -start_incremental
set locked [lock_start_cells $start]
hold_outside_region $start new
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10 -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_cell_moves -skip_last_gasp -skip_placing_again
release_region
unlock_cells $locked

# Swap threshold flavours along the paths through them, only where the new cells fall short
# A flavour swap keeps the cell's width, so nothing moves. The footprints of
# the kit's Liberty do not keep the width, so no other resize is allowed.
set setup_after_new [sta::worst_slack -max]
puts "eco: after repair of the new cells, setup [format %.1f $setup_after_new] ps at SS on global routes"
if {$setup_after_new < 0} {
    hold_outside_region $start paths
    repair_timing -setup -sequence vt_swap -skip_placing_again
    release_region
}

# Repair hold with revision A's cells locked
set locked [lock_start_cells $start]
hold_outside_region $start paths
repair_timing -hold -hold_margin 10 -skip_size_down -skip_cell_moves -skip_placing_again
release_region
unlock_cells $locked
limit_slvt 23 15
puts "eco: after repair, [change_figures $start {}]"

# Place the repair's cells and route their nets globally
set fillers [take_fillers]
place_new_cells $start
put_back_fillers $fillers $start
set touched [touched_nets $start]
foreach net $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental

# Fill the gaps and route the changed nets in detail
set fill_masters {}
foreach tag $vt_tags { lappend fill_masters FILLER*_ASAP7_75t_$tag DECAP*_ASAP7_75t_$tag }
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
puts "eco: before detailed routing, [change_figures $start {}]"

# Lock every placed cell while the router works, which otherwise moves some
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
puts "eco: $router_violations router violations left"

# Count the chains again and write their record
set chains_after [trace_scan_chains scan_in scan_out $scan_chains $folder/scan_chains.txt]
set flops [llength [scan_flops]]
set stages 0
foreach length $chains_after { incr stages $length }
if {$stages != $flops} { error "eco: the chains hold $stages of $flops scan flops" }
puts "eco: scan chains of [join $chains_before {, }] stages before, [join $chains_after {, }] after, every scan flop on one"

# Report on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set slack_after [slack_figures]
set pick_after [report_pick_loop]
set change [change_figures $start $touched]
dict set change router_violations $router_violations
puts "eco: revision B, [dict get $slack_after text]"
dict for {name value} $change { puts "eco: $name $value" }
set more $change
dict for {name value} $pick_before { dict set more ${name}_before $value }
dict for {name value} $pick_after { dict set more $name $value }
dict for {name value} $slack_before { if {$name ne "text"} { dict set more ${name}_before $value } }
dict for {name value} $slack_after { if {$name ne "text"} { dict set more $name $value } }
report_figures ixc_slice_b eco $more

write_db $folder/ixc_slice.odb
write_def $folder/ixc_slice.def
write_verilog $folder/ixc_slice.v
puts "eco: saved $folder/ixc_slice.odb"
