# Read a level's hand-off views back into a timer of its own
#
# Only the hand-off folder and the kit's cell and memory timing views are
# read: the level's netlist, its SPEF at one corner and its SDC in one mode,
# and for the top the slice's Liberty model of the same revision's hand-off.
# Prints setup and hold slack, so that the views can be compared with the
# sign-off run that the manifest names. A missing file, an unannotated net
# over the limit or a timer error stops it with FAIL.

source flow/common/platform.tcl

proc finish {verdict text} {
    puts "$verdict readback: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    finish FAIL "no $name given"
}

set status [catch {
    set folder [setting READBACK_FOLDER]
    set level [setting READBACK_LEVEL]
    set corner [setting READBACK_CORNER]
    set mode [setting READBACK_MODE]
    set max_unannotated 1.0
    if {$corner ni {SS TT FF}} { finish FAIL "corner $corner, SS, TT or FF expected" }
    set netlist $folder/$level/$level.v
    set spef $folder/$level/${level}_$corner.spef
    set sdc $folder/$level/${level}_${mode}_$corner.sdc
    set files [list $netlist $spef $sdc]
    set libs [concat [corner_libs $corner] [macro_libs]]
    if {$level eq "homam_ixc"} { lappend libs $folder/ixc_slice/ixc_slice_$corner.lib }
    foreach path [concat $files $libs] {
        if {![file readable $path]} { finish FAIL "cannot read $path" }
    }

    foreach lib $libs { read_liberty $lib }
    read_verilog $netlist
    link_design $level
    read_sdc $sdc
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        finish FAIL "no annotation report"
    }
    set nets [llength [get_nets *]]
    set share [expr {100.0 * $unannotated / max(1, $nets)}]
    if {$share > $max_unannotated} {
        finish FAIL [format "%.2f%% of the nets have no parasitics, over %g%%" $share $max_unannotated]
    }
    report_checks -path_delay max -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -format end -group_path_count 3 -digits 1
    set figures {}
    foreach kind {max min} check {setup hold} {
        set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} { finish FAIL "no $check path" }
        lappend figures [format "%s %.1f ps at %s" $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    set text [format "%s %s at %s: %s, %d of %d nets without parasitics" \
        $level $mode $corner [join $figures ", "] $unannotated $nets]
    finish PASS $text
} message]
if {$status == 1} { finish FAIL "could not run: $message" }
