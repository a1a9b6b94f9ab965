# Slice functional ECO
#
# Revision B's change is applied to the routed database of revision A. The
# changed registers' fan-in cones come from the synthesized netlist of the
# patched RTL, named in ECO_NETLIST; every other cell keeps its place.

source flow/ixc_slice/setup.tcl
set clock_tree_built 1
open_stage $level fix
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Hold every cell of revision A in place while the new cells are legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Copy the new and changed logic of the pick into the database
source flow/ixc_slice/eco_patch.tcl
apply_eco_patch $::env(ECO_NETLIST)

# Place the new cells beside their loads, then free the rest again
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Route the touched nets again
global_route -start_incremental
foreach net [eco_touched_nets] { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
global_connect

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -min
report_figures $level eco [report_pick_loop]
save_stage $level eco
