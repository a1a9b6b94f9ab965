# Clock skew and insertion delay of one level

source flow/common/platform.tcl
source flow/common/extraction.tcl
source scripts/clock_figures.tcl

proc finish {verdict text} {
    puts "$verdict clock: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    finish FAIL "no $name given"
}

set status [catch {
    set level [setting CLOCK_LEVEL]
    set def [setting CLOCK_DEF]
    set sdc [setting CLOCK_SDC constraints/$level/func.sdc]
    set parasitics [setting CLOCK_PARASITICS extract]
    set clock_name [setting CLOCK_NAME clk]
    set max_skew [setting CLOCK_MAX_SKEW_PS]
    set latency [setting CLOCK_LATENCY_PS none]
    set tolerance [setting CLOCK_LATENCY_TOLERANCE_PS]
    set block_master [setting CLOCK_BLOCK_MASTER none]
    set out_dir [setting CLOCK_OUT build/checks/clock]/$level
    foreach path [list $def $sdc] {
        if {![file readable $path]} { finish FAIL "cannot read $path" }
    }
    file mkdir $out_dir

    # Read the views, the layout and the functional constraints at SS
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat [corner_libs SS] [macro_libs]] { read_liberty $lib }
    if {$block_master ne "none"} {
        read_lef [setting CLOCK_BLOCK_LEF]
        read_liberty [setting CLOCK_BLOCK_LIB]
    }
    read_def $def
    set clock_tree_built 1
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    puts "clock: $level from $def, constraints $sdc"

    # Take the parasitics from the routed wires, the placement or a SPEF
    switch -- $parasitics {
        extract {
            # The cuts take the kit's via resistance first, as at sign-off
            set_cut_resistance
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $out_dir/$level.spef
            read_spef $out_dir/$level.spef
            puts "clock: parasitics extracted from the routed wires"
        }
        placement {
            estimate_parasitics -placement
            puts "clock: parasitics estimated from the placement"
        }
        default {
            read_spef $parasitics
            puts "clock: parasitics from $parasitics"
        }
    }

    # Refuse a clock that reaches its registers without a tree
    set clock [get_clocks $clock_name]
    if {![llength $clock]} { finish FAIL "no clock $clock_name in $sdc" }
    set registers [dict create]
    foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
    set direct 0
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[dict exists $registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} { incr direct }
        }
    }
    if {$direct > 8} { finish FAIL "no tree: $direct registers hang on the net of the $clock_name pin" }

    # Measure the level's own registers and macros
    set sinks [clock_sinks $clock_name [list $block_master]]
    set summary [clock_summary $sinks]
    print_clock_summary "$level $clock_name at SS" $summary
    set failures {}
    set skew [dict get $summary skew]
    set mean [dict get $summary mean]

    # At a top, each block's clock pin must lead the top's registers by the
    # block's own insertion delay, and the block's registers then count as sinks
    # at that pin's arrival plus that delay.
    if {$block_master ne "none"} {
        set block_latency [setting CLOCK_BLOCK_LATENCY_PS]
        set blocks [get_cells * -filter "ref_name == $block_master"]
        if {![llength $blocks]} { finish FAIL "no instance of $block_master" }
        foreach cell $blocks {
            set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
            if {[llength $pin] != 1} { finish FAIL "[get_full_name $cell] has [llength $pin] clock pins" }
            set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            set lead [expr {$mean - $arrival}]
            set text [format "%s at %.1f ps, %.1f ps ahead of the registers, planned %.1f" \
                [get_full_name $pin] $arrival $lead $block_latency]
            puts "clock:   $text"
            if {abs($lead - $block_latency) > $tolerance} { lappend failures "[get_full_name $pin] off its lead" }
            lappend sinks [list "[get_full_name $pin] + $block_latency" [expr {$arrival + $block_latency}]]
        }
        set summary [clock_summary $sinks]
        print_clock_summary "$level $clock_name at SS, blocks at their planned delay" $summary
        set skew [dict get $summary skew]
    }

    # Judge skew and insertion delay
    if {$skew > $max_skew} { lappend failures "skew over its limit" }
    set figures [format "skew %.1f ps (limit %g), insertion delay %.1f ps" $skew $max_skew $mean]
    if {$latency ne "none"} {
        if {abs($mean - $latency) > $tolerance} {
            lappend failures "insertion delay off its plan"
        }
        append figures [format " (planned %g within %g)" $latency $tolerance]
    }
    if {[llength $failures]} { finish FAIL "$figures: [join $failures {, }]" }
    finish PASS $figures
} message]
if {$status == 1} { finish FAIL "could not run: $message" }
