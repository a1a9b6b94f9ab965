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
set path $folder/${level}_$mode.sdc
write_sdc -digits 4 $path

# Drop the library's name from the port drivers
# The timer names the slow corner's library in every set_driving_cell, which
# a session of another corner cannot find. Without the name, each corner takes
# the cell from its own library.
set file [open $path]
set text [read $file]
close $file
set drivers [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "sdc: wrote $path, $drivers port drivers"
