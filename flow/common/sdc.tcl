# Constraints of a routed level, as read

source flow/common/platform.tcl
source flow/common/stage.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)

# Read the views at the slow and fast corners, with the slice's at the top
set block_libs {}
foreach corner $flow_corners {
    dict set block_libs $corner $::env(HANDOFF_BLOCK_LIBS_$corner)
}
read_views $block_libs
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# Load the parasitics before the constraints
# The port budgets take their reference register from the clock arrivals
# that the constraints see when they are read, so the extracted wires must
# be in place first.
foreach corner $flow_corners {
    read_spef -corner $corner $folder/${level}_$corner.spef
}

# Read the mode's constraints behind the built clock tree
set clock_tree_built 1
read_constraints $level $mode
set_propagated_clock [all_clocks]

# Write them with every name and number resolved
write_sdc -digits 4 $folder/${level}_$mode.sdc
puts "sdc: wrote $folder/${level}_$mode.sdc"
