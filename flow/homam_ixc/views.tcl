# Top abstract and timing views

source flow/common/platform.tcl
set level homam_ixc
set corner $::env(VIEW_CORNER)
set folder $::env(HANDOFF_FOLDER)

# Read the routed top at this corner alone, with the slices as their views
# With several corners loaded every view takes the slow corner's
# clock-to-output, so each corner has a session of its own.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
foreach lib [concat [corner_libs $corner] [macro_libs] $::env(HANDOFF_BLOCK_LIBS)] { read_liberty $lib }
read_def $::env(HANDOFF_DEF)
read_spef $folder/${level}_$corner.spef

# Read the functional constraints without the port drivers
# A timing model counts the clock port's driver into every arc, which would
# hide hold at the chip, so the drivers are left to the chip's own timing.
set file [open $folder/${level}_func_$corner.sdc]
set lines [split [read $file] \n]
close $file
set constraints $folder/views_$corner.sdc
set file [open $constraints w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $file
read_sdc $constraints
file delete $constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib
puts "views: wrote $folder/${level}_$corner.lib"

# Write the abstract once, at SS, every used layer blocked over the die
if {$corner ne "SS"} { exit }
set abstract $folder/$level.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Split the die into rectangles, one band between each pair of corner heights
set outline [[[ord::get_db_block] getDieAreaPolygon] getPoints]
set heights [lsort -unique -integer [lmap point $outline { lindex $point 1 }]]
set edges {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    if {[lindex $point 0] == [lindex $next 0]} { lappend edges [concat $point [lindex $next 1]] }
}
set pieces {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings [lsort -integer [lmap edge $edges {
        lassign $edge x y0 y1
        if {$middle > min($y0, $y1) && $middle < max($y0, $y1)} { set x } else { continue }
    }]]
    foreach {left right} $crossings { lappend pieces [list $left $low $right $high] }
}

# Cut each blockage to the die's rectangles
# The blockages cover the bounding box, notch included, where the HBM
# controller is placed, so each is clipped to the L before it is handed over.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set cut {}
set obstructions 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstructions 1 }
    if {!$obstructions || ![regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> head x0 y0 x1 y1]} {
        lappend cut $line
        continue
    }
    foreach piece $pieces {
        lassign [lmap value $piece { expr {double($value) / $dbu} }] left low right high
        set box [list [expr {max($x0, $left)}] [expr {max($y0, $low)}] [expr {min($x1, $right)}] [expr {min($y1, $high)}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
            lappend cut "$head [join $box] ;"
        }
    }
}
set file [open $abstract w]
puts -nonewline $file [join $cut \n]
close $file
puts "views: wrote $abstract, blockages cut to [llength $pieces] rectangles of the die"
