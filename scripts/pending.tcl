# Open items of the project's checks

# Read the figure that the list of open items gives a key, or "" without a row
proc pending_figure {key} {
    set path [pending_path]
    if {![file readable $path]} { error "no list of open items at $path" }
    set file [open $path]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        if {![regexp {^(\S+)\s+(.*)$} $row -> name reason] || $name ne $key} { continue }
        if {![regexp {^([0-9]+(?:\.[0-9]+)?)%} $reason -> figure]} {
            error "row $key of $path does not begin with its figure in percent"
        }
        return $figure
    }
    return ""
}

proc pending_path {} {
    if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} { return $::env(PENDING_FILE) }
    return signoff/pending
}

# Judge a target by its figure and the list of open items
# A missed target passes only while its row gives the measured figure, and a
# met one fails while a row still lists it. Returns PASS, OPEN or FAIL and the text.
proc judge_target {key met percent text} {
    if {$key eq ""} {
        return [list [expr {$met ? "PASS" : "FAIL"}] $text]
    }
    set listed [pending_figure $key]
    set measured [format %.2f $percent]
    if {$met} {
        if {$listed eq ""} { return [list PASS $text] }
        return [list FAIL "$text, met, so remove $key from [pending_path]"]
    }
    if {$listed eq ""} { return [list FAIL $text] }
    if {[format %.2f $listed] ne $measured} {
        return [list FAIL "$text, missed, and [pending_path] lists $key at $listed%, not $measured%"]
    }
    return [list OPEN "$text, missed, listed in [pending_path] as $key"]
}
