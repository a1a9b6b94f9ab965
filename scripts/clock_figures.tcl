# Clock arrival at the tree's sinks

# Return {pin arrival_ps} for every register and macro clock pin of a clock,
# leaving out clock gates and the instances of the masters named in skip. The
# arrival is midway between the early and the late one, as port budgets count it.
proc clock_sinks {clock {skip {}}} {
    set sinks {}
    set unclocked 0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $skip} { continue }
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} { continue }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e9} {
            incr unclocked
            continue
        }
        lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    if {$unclocked} { puts "clock: $unclocked clock pins of $clock have no arrival" }
    return $sinks
}

# Return the count, earliest, latest and mean arrival and the skew of a list of sinks
proc clock_summary {sinks} {
    if {![llength $sinks]} { error "no clock sinks" }
    set times [lmap item $sinks { lindex $item 1 }]
    set sorted [lsort -real -index 1 $sinks]
    dict create count [llength $sinks] \
        earliest [lindex $sorted 0 1] earliest_pin [lindex $sorted 0 0] \
        latest [lindex $sorted end 1] latest_pin [lindex $sorted end 0] \
        mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        skew [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
}

proc print_clock_summary {label summary} {
    puts [format "clock: %s, %d sinks, insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps" $label \
        [dict get $summary count] [dict get $summary mean] [dict get $summary earliest] \
        [dict get $summary latest] [dict get $summary skew]]
    puts "clock:   earliest [dict get $summary earliest_pin]"
    puts "clock:   latest   [dict get $summary latest_pin]"
}
