# Parasitics of a routed level

source flow/common/platform.tcl
source flow/common/extraction.tcl
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)

# Read the routed layout, with the slice's abstract at the top
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# Extract the routed wires
# The technology LEF gives the cuts no resistance, so they take the kit's via
# values first, as sign-off's extraction does; without them every via
# extracts at 0 ohm.
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write one file for each timing corner
# The kit's extraction rules hold a single RC corner, so the three files carry
# the same parasitics. Each corner still gets its own file, so that a timer
# set up by corner reads them without a special case.
foreach corner {SS TT FF} {
    write_spef $folder/${level}_$corner.spef
    puts "spef: wrote $folder/${level}_$corner.spef"
}
