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
    foreach path [list $def $sdc] {
        if {![file readable $path]} { finish FAIL "cannot read $path" }
    }
    if {$spef ne "extract" && ![file readable $spef]} { finish FAIL "cannot read $spef" }

    # Read the views at SS, the layout and its extracted wires
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat [corner_libs SS] [macro_libs]] { read_liberty $lib }
    set blocks [expr {[info exists ::env(SLOW_BLOCKS)] ? $::env(SLOW_BLOCKS) : ""}]
    foreach {lef lib} [split $blocks ","] {
        read_lef $lef
        read_liberty $lib
    }
    read_def $def
    set clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    # Extract the wires here where no parasitics file is given
    # The technology LEF gives the cuts no resistance, so they take the kit's
    # via values (in kilohms) first, as the extraction at sign-off does.
    if {$spef eq "extract"} {
        set rc [open $platform_dir/setRC.tcl]
        foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]] {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
        close $rc
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out.spef
        read_spef $out.spef
    } else {
        read_spef $spef
    }

    # List every pin whose slew passes the bound, with its net's driver
    set_max_transition $limit_ps [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set listing [open $out w]
    set count 0
    foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
        # Brackets in an instance name are literal, and in a macro's pin name a bus index
        set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {![llength $sta_pin]} {
            set slash [string last / $pin]
            set instance [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
            set sta_pin [get_pins -quiet $instance/[string range $pin [expr {$slash + 1}] end]]
        }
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
