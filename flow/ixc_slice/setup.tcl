# Slice set-up

set level ixc_slice
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

# Floorplan targets
set target_utilization 0.52
set outline {237.6 99.36}
set pick_density 0.60
set macro_halo 2.0
set tap_distance 25

# Routing reaches M6, and M7 and above belong to the top
set max_routing_layer M6
set supply_pin_layer M6

# Scan chains of the slice
set scan_chains 4

# Target density of global placement
set place_density 0.62

# The pick region lies between the two context register files, up to the top of
# the node macros, a site short of the row ends beside them.
proc pick_region {} {
    global macro_halo
    set block [ord::get_db_block]
    set files {}
    set top 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeregfile_32x46"} { lappend files [$inst getBBox] }
        if {$master eq "fakeram_256x128"} { set top [expr {max($top, [[$inst getBBox] yMax])}] }
    }
    if {[llength $files] != 2} { error "pick_region: [llength $files] context register files, 2 expected" }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $files] west east
    set inset [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
    list [expr {[$west xMax] + $inset}] [$west yMin] [expr {[$east xMin] - $inset}] $top
}

# Report the two halves of the pick loop: from the node macros through the key
# compare to the ready and age flops, and from those flops through the age
# matrix to the address pins of the node macros and context register files.
proc report_pick_loop {} {
    set nodes [get_cells * -filter "ref_name == fakeram_256x128"]
    set files [get_cells * -filter "ref_name == fakeregfile_32x46"]
    set state [concat [get_pins -hierarchical {u_contexts.ready*/D}] [get_pins -hierarchical {u_pick.*bit_q*/D}]]
    set clocks [concat [get_pins -hierarchical {u_contexts.ready*/CLK}] [get_pins -hierarchical {u_pick.*bit_q*/CLK}]]
    set addresses [concat [get_pins -of_objects $nodes -filter "name =~ addr_in*"] \
        [get_pins -of_objects $files -filter "name =~ raddr_in*"]]
    if {![llength $state] || ![llength $addresses]} { error "report_pick_loop: no ready, age or address pins found" }
    set outputs [get_pins -of_objects $nodes -filter "direction == output"]
    puts "pick loop, compare half: node macros to ready and age flops"
    report_checks -from $outputs -to $state -digits 1
    puts "pick loop, pick half: ready and age flops to macro addresses"
    report_checks -from $clocks -to $addresses -digits 1
    set halves {}
    foreach {name from to} [list compare_half_slack_ps $outputs $state pick_half_slack_ps $clocks $addresses] {
        set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
        dict set halves $name [format %.1f [sta::time_sta_ui [$path slack]]]
    }
    return $halves
}
