# Flat timing across the hierarchy

source flow/common/platform.tcl
source scripts/clock_figures.tcl

proc finish {verdict text} {
    puts "$verdict flat_timing: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    finish FAIL "no $name given"
}

set status [catch {
    set corner [setting FLAT_CORNER]
    set mode [setting FLAT_MODE]
    set top [setting FLAT_TOP homam_ixc]
    set sdc [setting FLAT_SDC constraints/$top/$mode.sdc]
    set top_netlist [setting FLAT_TOP_NETLIST]
    set top_spef [setting FLAT_TOP_SPEF]
    set block_netlist [setting FLAT_BLOCK_NETLIST]
    set block_spef [setting FLAT_BLOCK_SPEF]
    set instances [setting FLAT_BLOCK_INSTANCES "u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7"]
    set max_unannotated [setting FLAT_MAX_UNANNOTATED_PCT 1.0]
    if {$corner ni {SS FF}} { finish FAIL "corner $corner, SS or FF expected" }
    foreach path [list $sdc $top_netlist $top_spef $block_netlist $block_spef] {
        if {![file readable $path]} { finish FAIL "cannot read $path" }
    }
    puts "flat_timing: $top in $mode at $corner, constraints $sdc"

    # Load one corner and both levels' netlists
    foreach lib [concat [corner_libs $corner] [macro_libs]] { read_liberty $lib }
    read_verilog $block_netlist
    read_verilog $top_netlist
    link_design $top
    puts "flat_timing: linked $top with [llength [get_cells -hierarchical *]] cells"

    # Annotate the top's nets, then each copy of the block under its instance
    read_spef $top_spef
    foreach instance $instances {
        if {![llength [get_cells $instance]]} { finish FAIL "no instance $instance in $top" }
        read_spef -path $instance $block_spef
    }
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        finish FAIL "no annotation report"
    }
    set drivers [llength [get_nets -hierarchical *]]
    set share [expr {100.0 * $unannotated / max(1, $drivers)}]
    puts [format "flat_timing: %d of about %d driven nets without parasitics, %.2f%%" $unannotated $drivers $share]
    if {$share > $max_unannotated} {
        finish FAIL [format "%.2f%% of the nets have no parasitics, over %g%%" $share $max_unannotated]
    }

    # Read the mode's constraints on the built trees
    set clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Read the top's parasitics again, because the port loads that the
    # constraints set after them are otherwise timed wrongly
    read_spef $top_spef

    # Measure the clocks flat, the blocks' registers included
    set skew_clock [setting FLAT_SKEW_CLOCK clk]
    set max_skew [setting FLAT_MAX_SKEW_PS none]
    set skew ""
    foreach clock [all_clocks] {
        set summary [clock_summary [clock_sinks [get_name $clock]]]
        print_clock_summary "[get_name $clock] in $mode at $corner, flat" $summary
        if {[get_name $clock] eq $skew_clock} { set skew [dict get $summary skew] }
    }
    if {$max_skew ne "none" && $skew eq ""} { finish FAIL "no clock $skew_clock to judge" }

    # Report setup at SS and hold at FF
    set kind [expr {$corner eq "SS" ? "max" : "min"}]
    set check [expr {$corner eq "SS" ? "setup" : "hold"}]
    report_checks -path_delay $kind -group_path_count 3 -format full_clock_expanded -digits 1
    set worst [sta::worst_slack -$kind]
    set total [sta::total_negative_slack -$kind]
    set figures [format "%s worst slack %.1f ps, total negative slack %.1f ps in %s at %s" $check $worst $total $mode $corner]
    if {$max_skew ne "none"} {
        append figures [format ", flat skew of %s %.1f ps (limit %g)" $skew_clock $skew $max_skew]
        if {$skew > $max_skew} { finish FAIL $figures }
    }
    if {$worst < 0} { finish FAIL $figures }
    finish PASS $figures
} message]
if {$status == 1} { finish FAIL "could not run: $message" }
