# Floorplan utilization

source flow/common/platform.tcl
source flow/common/scan.tcl
source scripts/pending.tcl

proc finish {verdict text} {
    puts "$verdict utilization: $text"
    exit [expr {$verdict in {PASS OPEN} ? 0 : 1}]
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Count the instances of each master in a flat netlist
proc netlist_masters {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set counts [dict create]
    set keywords {module endmodule input output inout wire reg assign supply0 supply1}
    foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        if {$master ni $keywords} { dict incr counts $master }
    }
    return $counts
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / 1e6}
}

set status [catch {
    set target [env_or UTIL_TARGET_PCT 52]
    set tolerance [env_or UTIL_TOLERANCE_PCT 0.5]
    foreach name {UTIL_DEF UTIL_NETLIST} {
        set path [env_or $name ""]
        if {$path eq "" || ![file readable $path]} { finish FAIL "$name names no readable file ($path)" }
    }

    # Read the floorplan
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    read_def $::env(UTIL_DEF)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
    if {$core_area <= 0} { finish FAIL "the DEF has no rows, so no core" }
    puts [format "utilization: %s, core %.3f x %.3f um, %.1f um2" $::env(UTIL_DEF) \
        [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $core_area]

    # Sum the floorplan's instances by kind
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + [master_area $master]}]
        } elseif {$type eq "CORE_WELLTAP"} {
            dict set areas taps [expr {[dict get $areas taps] + [master_area $master]}]
        } elseif {$type ni {CORE_SPACER CORE_ANTENNACELL}} {
            dict set areas cells [expr {[dict get $areas cells] + [master_area $master]}]
            incr cell_count
        }
    }

    # Sum the synthesized netlist's cells, flops as the scan twins that the floorplan swaps in
    set netlist_area 0.0
    set netlist_count 0
    dict for {name count} [netlist_masters $::env(UTIL_NETLIST)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { finish FAIL "the netlist uses $name, which no LEF defines" }
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
        set twin [scan_twin $name]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        set netlist_area [expr {$netlist_area + $count * [master_area $master]}]
        incr netlist_count $count
    }
    puts [format "utilization: netlist %s, %d cells, %.1f um2 with scan flops" $::env(UTIL_NETLIST) $netlist_count $netlist_area]
    puts [format "utilization: floorplan %d cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_count \
        [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
    # Judge an ECO's netlist on the floorplan that it kept, which holds the netlist before the ECO
    if {[env_or UTIL_KEPT_FLOORPLAN 0]} {
        puts [format "utilization: floorplan kept from an earlier netlist, so the netlist's %.1f um2 stand in for its cells" $netlist_area]
        dict set areas cells $netlist_area
    } elseif {$netlist_count != $cell_count || abs($netlist_area - [dict get $areas cells]) > 0.001 * $netlist_area + 0.01} {
        finish FAIL "the floorplan's cells differ from the netlist's"
    }

    # Judge cells, taps and macros over the core
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set percent [expr {100.0 * $used / $core_area}]
    set text [format "%.2f%% (%.1f of %.1f um2), target %g%% within %g" $percent $used $core_area $target $tolerance]
    set met [expr {abs($percent - $target) <= $tolerance}]
    finish {*}[judge_target [env_or UTIL_PENDING_KEY ""] $met $percent $text]
} message]
if {$status == 1} { finish FAIL "could not run: $message" }
