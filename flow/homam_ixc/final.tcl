# Top final views

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/trim/$level.odb
set clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Check the layout before it is handed on
global_connect
check_placement
set faults [check_wiring]
puts "final: $faults wiring faults"
if {$faults} { error "final: the wiring has $faults faults" }

# Write the database, its DEF and the netlist
# The DEF and the database are written before extraction, which drops the
# router's patches.
save_stage $level final
puts "final: wrote build/$level/final/$level.def, .odb and .v"
