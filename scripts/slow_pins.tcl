# Pins near the slew limit on a routed level

source flow/common/platform.tcl

proc finish {verdict text} {
    puts "$verdict slow_pins: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    finish FAIL "no $name given"
}

set status [catch {
    set def [setting SLOW_DEF]
    set spef [setting SLOW_SPEF]
    set sdc [setting SLOW_SDC]
    set limit_ps [setting SLOW_LIMIT_PS]
    set out [setting SLOW_OUT]
    foreach path [list $def $spef $sdc] {
        if {![file readable $path]} { finish FAIL "cannot read $path" }
    }

    # Read the views at SS, the layout and its extracted wires
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat [corner_libs SS] [macro_libs]] { read_liberty $lib }
    foreach {lef lib} [split [setting SLOW_BLOCKS] ","] {
        read_lef $lef
        read_liberty $lib
    }
    read_def $def
    set clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    # List every pin whose slew passes the bound, with its net's driver
    set_max_transition $limit_ps [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set listing [open $out w]
    set count 0
    foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
        set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
        if {![llength $sta_pin]} { finish FAIL "cannot find the reported pin $pin" }
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $sta_pin]] {
            if {[get_property $other direction] eq "output"} { set driver [get_full_name [get_cells -of_objects $other]] }
        }
        puts $listing "$pin $slew $driver"
        incr count
    }
    close $listing
    puts "slow_pins: $count pins over $limit_ps ps at SS on $def, listed in $out"
    finish PASS "listed"
} message]
if {$status} { finish FAIL "stopped: $message" }
