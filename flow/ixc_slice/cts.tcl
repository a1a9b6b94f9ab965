# Slice clock tree

source flow/ixc_slice/setup.tcl
open_stage $level place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the clock wires as M5, which the tree's trunks use
set_wire_rc -clock -layer M5

# Build the tree from a strong root buffer, with the registers clustered by location
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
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
