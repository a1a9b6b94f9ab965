# Constraints of a routed level, as read

source flow/common/platform.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)

# Read the layout at this corner alone, with the slice's view at the top
# The port budgets take their reference register from the clock arrivals at
# the corners loaded. With several corners the register nearest the mean at
# all of them is taken, which is not the one a timer of a single corner takes,
# so each corner gets a session and a file of its own.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
foreach lib [concat [corner_libs $corner] [macro_libs] $::env(HANDOFF_BLOCK_LIBS)] { read_liberty $lib }
read_def $::env(HANDOFF_DEF)

# Load the parasitics before the constraints
# The reference register follows the clock arrivals that the constraints see
# when they are read, so the extracted wires must be in place first.
read_spef $folder/${level}_$corner.spef

# Read the mode's constraints behind the built clock tree
# This runs in OpenROAD, the timer that sign-off uses, so that the port
# budgets name the register that sign-off names: the router's timer gives
# clock arrivals about a picosecond apart from OpenSTA's and named another
# register near the mean (design review AF-7). A name that matches nothing
# prints STA-036x, which the make rule refuses.
set clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
if {[llength [all_clocks]] == 0} { error "sdc: no clock in constraints/$level/$mode.sdc" }
set_propagated_clock [all_clocks]

# Write them with every name and number resolved
set path $folder/${level}_${mode}_$corner.sdc
write_sdc -digits 4 $path

# Drop the library's name from the port drivers
# The timer names the corner's library in every set_driving_cell, which a
# chip-level timer with other library names cannot find. Without the name,
# the cell is taken from whichever library the reader has loaded.
set file [open $path]
set text [read $file]
close $file
set drivers [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set file [open $path w]
puts -nonewline $file $text
close $file
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts "sdc: wrote $path, $drivers port drivers, reference [join $references {, }]"
