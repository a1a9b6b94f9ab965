# Synthesis script (gatesyn)
#
# gatesyn tools/synth.tcl TOP FILE_LIST OUTPUT_FOLDER THREADS RESET_PORTS [HARDENED_BLOCKS]

lassign $argv top file_list folder threads resets blocks
source flow/common/platform.tcl

set_thread_count $threads

# Slow corner, every flavour, memories last since the first library sets the units
# Plain flops only: scan twins are swapped in on the floorplan, and DFFHQx4 has none.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
read_liberty -dont_use $synth_dont_use {*}[corner_libs SS] {*}[macro_libs]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Sources, one module a file
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
# A hardened block stays an instance, built and timed at its own level
set options {}
foreach block $blocks { lappend options -blackbox $block }
read_rtl -top $top -unit_per_file -ignore_assertions {*}$options {*}$files

set_reset_inputs $resets

# Keep every register of the source under its own name and polarity, so that
# sign-off's register pairing and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$top/func.sdc

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

file mkdir $folder
synthesize -stages $folder/stages

report_results
write_netlist $folder/$top.v
report_cell_usage -flat > $folder/cells.rpt
report_design_area > $folder/area.rpt
report_checks -path_delay max -group_path_count 10 -format end > $folder/timing.rpt
report_checks -path_delay max -digits 1 >> $folder/timing.rpt

# Count cells by threshold flavour
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
        dict incr counts $tag
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set out [open $folder/flavours.rpt w]
dict for {tag count} $counts {
    set line [format "%-6s %7d  %5.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
    puts $out $line
    puts "synthesis: $line"
}
puts $out [format "%-6s %7d" total $total]
close $out
