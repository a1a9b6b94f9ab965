# Parasitics of a routed level

source flow/common/platform.tcl
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)

# Read the routed layout, with the slice's abstract at the top
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# Extract the routed wires
# The LEF gives no resistance, so the platform's layer and via values must be
# set first, or the extraction guesses them from the shapes.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write one file for each timing corner
# The kit's extraction rules hold a single RC corner, so the three files carry
# the same parasitics. Each corner still gets its own file, so that a timer
# set up by corner reads them without a special case.
foreach corner {SS TT FF} {
    write_spef $folder/${level}_$corner.spef
    puts "spef: wrote $folder/${level}_$corner.spef"
}
