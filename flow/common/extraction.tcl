# Extraction settings shared by the hand-off and the project's clock check

# Give the cut layers the kit's via resistance before an extraction
# The technology LEF gives the cuts no resistance, and set_layer_rc sets only
# the placement estimate, so without this every via extracts at 0 ohm. The
# values (in kilohms) are the platform's set_layer_rc -via lines, which the
# extraction at sign-off also takes.
proc set_cut_resistance {} {
    global platform_dir
    set rc [open $platform_dir/setRC.tcl]
    set lines [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]]
    close $rc
    if {[llength $lines] == 0} { error "extraction: no via resistance in $platform_dir/setRC.tcl" }
    foreach {line layer kilohms} $lines {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} { error "extraction: no layer $layer in the technology" }
        $cut setResistance [expr {$kilohms * 1000.0}]
    }
}
