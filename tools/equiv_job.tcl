# Equivalence job (eqcheck)
#
#   tclsh tools/equiv_job.tcl TOP CLOCKS THREADS FOLDER
# Writes FOLDER/job.yaml for the reference in/ref.v and the netlist in/net.v.
# Scan is held off by its enable and test mode, as the RTL has none, and the
# taps, which have no function, are left out.

lassign $argv top clocks threads folder
source flow/common/platform.tcl

set libraries [lmap file [concat [corner_libs SS] [macro_libs]] { format '%s' $file }]
set clock_list [lmap clock $clocks { format '%s' $clock }]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
# Where the reference holds an x (a read past the end of an array, say), the
# netlist may give any value there, as synthesis was free to choose one.
set findings [open $folder/in/findings.txt]
set unknowns [regexp -line {^(x|undriven|full_case|parallel_case) } [read $findings]]
close $findings
puts $job "golden_x: [expr {$unknowns ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clock_list {, }]\]"
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 900"
close $job
puts "equivalence: wrote $folder/job.yaml"
