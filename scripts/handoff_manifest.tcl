# Hand-off manifest

proc fail {text} {
    puts "FAIL manifest: $text"
    exit 1
}

proc git {args} {
    exec git {*}$args
}

# Read the sums of a sha256sum listing, by file name
proc read_sums {listing} {
    if {![file exists $listing]} { fail "no $listing" }
    set file [open $listing]
    set sums {}
    foreach line [split [read $file] \n] {
        if {[regexp {^([0-9a-f]{64})\s+\*?(\S+)$} $line -> sum path]} {
            dict set sums [file tail $path] $sum
        }
    }
    close $file
    if {![dict size $sums]} { fail "$listing lists no sums" }
    return $sums
}

# Read the options
set options [dict create --ready {} --built-on {} --generated {} --generators {}]
foreach {name value} $argv {
    if {![string match --* $name]} { fail "unexpected argument $name" }
    dict set options $name $value
}
foreach name {--revision --level --folder --run --commit --files --out} {
    if {![dict exists $options $name]} { fail "option $name is missing" }
}
set revision [dict get $options --revision]
set level [dict get $options --level]
set folder [dict get $options --folder]
set run [dict get $options --run]
set commit [dict get $options --commit]
set copied [dict get $options --files]
set generated [dict get $options --generated]
set ready [dict get $options --ready]
set built_on [dict get $options --built-on]
set generators [dict get $options --generators]
puts "manifest: $revision $level in $folder"

# Check that every view is present
set missing {}
foreach name [concat $copied $generated] {
    if {![file isfile $folder/$name]} { lappend missing $name }
}
if {[llength $missing]} { fail "$folder lacks [join $missing {, }]" }

# Find the sign-off run and its verdict in the run's record
if {$run eq ""} { fail "no sign-off run is named for $revision $level" }
set record runs/$run.rst
if {![file exists $record]} { fail "sign-off run $run has no record $record" }
set file [open $record]
set text [read $file]
close $file
# Revision B's levels are signed off under their own configurations
set config [expr {$revision eq "rev_b" ? "${level}_b" : $level}]
set verdicts {}
foreach {- found} [regexp -all -inline "SIGNOFF (PASS|OPEN|FAIL|PARTIAL) $config\[ :\]" $text] {
    lappend verdicts $found
}
set verdicts [lsort -unique $verdicts]
if {[llength $verdicts] == 0} { fail "$record gives no sign-off verdict for $config" }
if {[llength $verdicts] > 1} { fail "$record gives $config more than one verdict ([join $verdicts {, }])" }
set verdict [lindex $verdicts 0]
puts "manifest: layout of sign-off run $run, SIGNOFF $verdict"

# Resolve the layout's commit and the hand-off's own
if {$commit eq ""} { fail "no commit is named for $revision $level" }
if {[catch {git rev-parse --verify --quiet $commit^{commit}} layout_commit]} {
    fail "commit $commit of run $run is not in this repository"
}
set layout_commit [string range $layout_commit 0 11]

# Take the written views' commit as the last one that changed their scripts
# Make writes them again whenever one of those scripts changes, so that commit
# holds the scripts that wrote them.
set handoff_commit [git log -1 --format=%h --abbrev=12 HEAD -- {*}$generators]
if {$handoff_commit eq ""} { fail "no commit holds [join $generators {, }]" }
if {[string trim [git status --porcelain -- {*}$generators]] ne ""} {
    append handoff_commit "+changes"
}

# Sum every file
set sums {}
foreach line [split [exec sha256sum {*}[lmap name [concat $copied $generated] { file join $folder $name }]] \n] {
    lassign $line sum path
    dict set sums [file tail $path] $sum
}

# Hold the copies to the sums that the level published with its views
if {$ready ne ""} {
    dict for {name sum} [read_sums $ready] {
        if {![dict exists $sums $name]} { fail "$name, listed in $ready, is not handed over" }
        if {[dict get $sums $name] ne $sum} { fail "$name differs from the sum in $ready" }
    }
    puts "manifest: every view listed in $ready matches its sum"
}

# Hold the top to the slice views that it was built on
if {$built_on ne ""} {
    lassign $built_on used published
    set published_sums [read_sums $published]
    set differ {}
    dict for {name sum} [read_sums $used] {
        if {![dict exists $published_sums $name] || [dict get $published_sums $name] ne $sum} { lappend differ $name }
    }
    if {[llength $differ]} {
        fail "the top was built on slice views ($used) that differ from the slice handed over ($published) in [join $differ {, }]"
    }
    puts "manifest: the top was built on the slice views handed over"
}

# Write the manifest
set file [open [dict get $options --out] w]
puts $file "# Homam-IXC hand-off, $revision, $level"
puts $file "# layout: sign-off run $run (SIGNOFF $verdict), commit $layout_commit"
puts $file "# written by the hand-off from that layout, with the scripts of commit $handoff_commit"
puts $file "# sha256 bytes file run commit"
foreach name $copied {
    puts $file [join [list [dict get $sums $name] [file size $folder/$name] $name $run $layout_commit] "  "]
}
foreach name $generated {
    puts $file [join [list [dict get $sums $name] [file size $folder/$name] $name handoff $handoff_commit] "  "]
}
close $file
puts "manifest: wrote [dict get $options --out], [expr {[llength $copied] + [llength $generated]}] files"
