# Top global route and congestion by region

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/place/$level.odb
read_top_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set geometry [top_geometry]
set out_dir build/$level/congestion
file mkdir $out_dir

# Route with the nets of the worst tenth of slack weighted, which leaves the
# worst slack on the routes about 20 ps better than a route without weights.
# The weighted route repeats exactly only at a fixed thread count, so the
# top's runs pin theirs. The router writes the overflow report only while
# gcells stay over capacity, so an old report is removed first and a missing
# one means no overflow.
file delete -force $out_dir/overflow.rpt
global_route -critical_nets_percentage 10 -allow_congestion -congestion_report_file $out_dir/overflow.rpt -verbose

# Regions of the floorplan where the top's own wires run
set regions [dict create \
    hub [dict get $geometry hub] \
    strip [dict get $geometry strip] \
    column_channel [dict get $geometry column_channel]]
foreach name {west12 west23 west56 east12 east23} {
    dict set regions channel_$name [dict get $geometry channel($name)]
}
lassign [dict get $geometry slice_size] slice_width slice_height
foreach {name column slot orientation} $slice_slots {
    set x [dict get $geometry column($column)]
    set y [dict get $geometry slot($slot)]
    dict set regions over_$name [list $x $y [expr {$x + $slice_width}] [expr {$y + $slice_height}]]
}

proc region_of {x y} {
    global regions
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
    }
    return elsewhere
}

# Sum the overflow of the crowded gcells in each region and direction
set overflow [dict create]
if {![file exists $out_dir/overflow.rpt]} { close [open $out_dir/overflow.rpt w] }
set report [open $out_dir/overflow.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} { continue }
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} { continue }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set name [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        dict incr overflow "$name $direction" [expr {$usage - $capacity}]
        dict incr overflow "$name $direction gcells"
    }
}
close $report

# Count the horizontal routes that cross a vertical line, and the tracks there
proc tracks_across {layer x y0 y1} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set count 0
    foreach y [$grid getGridY] {
        set y [expr {$y / $dbu}]
        if {$y >= $y0 && $y <= $y1} { incr count }
    }
    return $count
}
proc routes_across {layers x y0 y1} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set xd [expr {round($x * $dbu)}]
    set count [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set crossed {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $layers || $layer in $crossed} { continue }
            set box [$guide getBox]
            set yc [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] < $xd && [$box xMax] > $xd && [$box dx] > [$box dy] && $yc >= $y0 && $yc <= $y1} {
                lappend crossed $layer
                dict incr count $layer
            }
        }
    }
    return $count
}

set out [open $out_dir/regions.txt w]
proc say {text} {
    global out
    puts $out $text
    puts "congestion: $text"
}
say "overflow of crowded gcells by region (tracks over capacity, in gcells), horizontal and vertical"
foreach name [concat [dict keys $regions] elsewhere] {
    set line [format "  %-18s" $name]
    foreach direction {Horizontal Vertical} {
        set tracks 0
        set gcells 0
        if {[dict exists $overflow "$name $direction"]} {
            set tracks [dict get $overflow "$name $direction"]
            set gcells [dict get $overflow "$name $direction gcells"]
        }
        append line [format "  %6d in %5d" $tracks $gcells]
    }
    say $line
}

# Count the horizontal routes that leave the hub's east side into the strip,
# and that cross the west column's edge in the two lower channels
lassign [dict get $geometry hub] hub_x0 hub_y0 hub_x1 hub_y1
lassign [dict get $geometry strip] strip_x0 strip_y0 strip_x1 strip_y1
set cut_x [expr {$hub_x1 - 1.0}]
set windows [list strip [list $strip_y0 $strip_y1]]
foreach name {12 23} {
    lassign [dict get $geometry channel(west$name)] x0 y0 x1 y1
    lappend windows channel_$name [list $y0 $y1]
}
say "horizontal routes, one per net and layer, across x = [format %.1f $cut_x] um"
foreach {name span} $windows {
    lassign $span y0 y1
    set routes [routes_across {M2 M4 M6} $cut_x $y0 $y1]
    set used 0
    set tracks 0
    set detail {}
    foreach layer {M2 M4 M6} {
        set count [expr {[dict exists $routes $layer] ? [dict get $routes $layer] : 0}]
        set available [tracks_across $layer $cut_x $y0 $y1]
        incr used $count
        incr tracks $available
        lappend detail "$layer $count/$available"
    }
    say [format "  %-10s y %.1f-%.1f: %5d routes on %5d tracks (%s)" $name $y0 $y1 $used $tracks [join $detail ", "]]
}
close $out

# Time the design on the global routes at the slow corner
estimate_parasitics -global_routing
set figures [list setup_wns_ps [sta::worst_slack -max] setup_tns_ps [sta::total_negative_slack -max] \
    hold_wns_ps [sta::worst_slack -min]]
set out [open $out_dir/timing.txt w]
foreach {name value} $figures {
    puts $out [format "%s %.1f" $name $value]
    puts [format "congestion: on the global routes, %s %.1f" $name $value]
}
close $out
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 > $out_dir/paths.rpt
save_stage $level congestion
