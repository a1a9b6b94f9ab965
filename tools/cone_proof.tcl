# Cone proof (eqcheck)
#
#   tclsh tools/cone_proof.tcl THREADS FOLDER

lassign $argv threads folder
source flow/common/platform.tcl

set libraries [lmap file [corner_libs SS] { format '%s' $file }]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/golden.v'\]"
puts $job "  - \['in/candidate.v'\]"
puts $job "verilog_design1_top: 'cones'"
puts $job "verilog_design2_top: 'cones'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: strict"
puts $job "max_reported_differences: 100000"
puts $job "threads: $threads"
puts $job "budget_wall_s: 900"
close $job

# Run in the real folder, as the checker refuses links and inputs there
set here [pwd]
cd [file normalize $folder]
set status [catch {exec eqcheck --config job.yaml > checker.log 2>@1} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
}

# List the outputs that the report names
set differ [open differ.txt w]
if {[file exists eqcheck_report.json]} {
    set report [open eqcheck_report.json]
    foreach {match name} [regexp -all -inline {"golden": *"(o[0-9]+)"} [read $report]] {
        puts $differ $name
    }
    close $report
}
close $differ

# List each net of the candidate that alone can mend every difference, with
# the golden's net that it should carry
set suspects [open suspects.txt w]
if {[file exists checker.log]} {
    set log [open checker.log]
    foreach line [split [read $log] \n] {
        if {[regexp {suspect: \S+ \(\S+\) net (\S+), should be the golden's (\S+); a change here can mend all} $line -> net golden]} {
            puts $suspects "$net $golden"
        }
    }
    close $log
}
close $suspects
cd $here
puts "cone_proof: $folder, [exec tail -1 $folder/checker.log]"
exit $code
