# Slice revision B abstract and timing views
#
# One session for each corner (VIEW_CORNER = SS, TT or FF), because with several
# corners loaded every view takes the slow corner's clock-to-output.

source flow/ixc_slice/setup.tcl
set corner $::env(VIEW_CORNER)
set folder build/ixc_slice_b/final

# Read the technology and the corner's libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat [corner_libs $corner] [macro_libs]] { read_liberty $lib }
read_db build/ixc_slice_b/fix/$level.odb

# Time the routed slice behind its tree, without the port drivers
set clock_tree_built 1
set timing_views 1
read_constraints $level func
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $folder
write_timing_model -library_name ixc_slice_b_$corner $folder/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
puts "views: wrote the revision B $corner view under $folder"
