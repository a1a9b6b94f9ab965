# Slice floorplan

source flow/ixc_slice/setup.tcl

read_views
read_verilog build/$level/synth/$level.v
link_design $level
read_constraints $level func

set block [ord::get_db_block]
set db [ord::get_db]
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Collect the macros of each memory, in the order of their names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}
set node_macros [macros_of fakeram_256x128]
set range_key_macros [macros_of fakeram7_64x256]
set tag_state_macros [macros_of fakeram7_64x28]
set policy_macros [macros_of fakeram_32x46]
set context_macros [macros_of fakeregfile_32x46]
foreach {name count} {node_macros 4 range_key_macros 1 tag_state_macros 3 policy_macros 1 context_macros 2} {
    if {[llength [set $name]] != $count} { error "floorplan: [llength [set $name]] $name, $count expected" }
}

proc master_size {master} {
    set m [[ord::get_db] findMaster $master]
    list [expr {[$m getWidth] / 1000.0}] [expr {[$m getHeight] / 1000.0}]
}
lassign [master_size fakeram_256x128] node_width node_height
lassign [master_size fakeram7_64x256] range_key_width range_key_height
lassign [master_size fakeram7_64x28] tag_state_width tag_state_height
lassign [master_size fakeram_32x46] policy_width policy_height
lassign [master_size fakeregfile_32x46] context_width context_height

# Count the cell area, flops as their scan twins
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}

# Size the core: the node macros stand on the south edge and the fill register
# strip lies above them, so the height is fixed. The width is the outline's,
# which the die limit has held since RTL freeze.
set strip_height 9.0
set core_height [snap [expr {$node_height + $macro_halo + $strip_height}] $row_height]

# Keep a small margin on the south, east and west, and room for the pins on the north
set margin_x 1.08
set margin_south 2.16
set margin_north 2.16
set core_x0 $margin_x
set core_y0 $margin_south
set core_y1 [expr {$core_y0 + $core_height}]
lassign $outline outline_width outline_height
set core_width [expr {$outline_width - 2 * $margin_x}]
if {abs($core_y1 + $margin_north - $outline_height) > 0.001} {
    error "floorplan: the die would be [expr {$core_y1 + $margin_north}] um tall, the outline is $outline_height um"
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

# Build the die, the macro rows and the taps for one core width
# The channels between the macro columns take these shares of the free width:
#   compare:  between node macros 0 and 1, which face it
#   pick:     context register files and the pick logic, behind macros 1 and 2
#   pointer:  between node macros 2 and 3, which face it
#   probe:    range compare, miss queue and responses, facing the tag macros
proc build_floorplan {core_width} {
    uplevel #0 [list set core_width $core_width]
    uplevel #0 {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst; continue }
            if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
        }
        set core_x1 [expr {$core_x0 + $core_width}]
        set die_x1 [expr {$core_x1 + $margin_x}]
        set die_y1 [expr {$core_y1 + $margin_north}]
        initialize_floorplan -site $site \
            -die_area [list 0 0 $die_x1 $die_y1] \
            -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
        source $platform_dir/openRoad/make_tracks.tcl

        set free_width [expr {$core_width - 4 * $node_width - $range_key_width}]
        foreach {name share} {compare 0.24 pick 0.30 pointer 0.20 probe 0.26} {
            set channel($name) [snap [expr {$free_width * $share}] 0.432]
        }

        # Place the node macros along the south edge, pin edges paired across their channels
        # Their pins are on the west edge in R0, so MY turns them east.
        set x $core_x0
        set y $core_y0
        place_fixed [lindex $node_macros 0] $x $y MY
        set compare_x0 [expr {$x + $node_width}]
        set x [expr {$compare_x0 + $channel(compare)}]
        place_fixed [lindex $node_macros 1] $x $y R0
        set pick_x0 [expr {$x + $node_width}]
        set x [expr {$pick_x0 + $channel(pick)}]
        place_fixed [lindex $node_macros 2] $x $y MY
        set pointer_x0 [expr {$x + $node_width}]
        set x [expr {$pointer_x0 + $channel(pointer)}]
        place_fixed [lindex $node_macros 3] $x $y R0
        set probe_x0 [expr {$x + $node_width}]

        # Back the context register files onto node macros 1 and 2, pins toward the pick logic
        place_fixed [lindex $context_macros 0] $pick_x0 $y MY
        place_fixed [lindex $context_macros 1] [expr {$pick_x0 + $channel(pick) - $context_width}] $y R0

        # Stack the range-key, tag-state and policy macros on the east edge, pins facing the probe channel
        # Two rows between them give the wires to their end pins room from the macro below.
        set stack_gap [expr {2 * $row_height}]
        set x [expr {$core_x1 - $range_key_width}]
        place_fixed [lindex $range_key_macros 0] $x $y R0
        set y [expr {$y + $range_key_height + $stack_gap}]
        foreach name $tag_state_macros {
            place_fixed $name [expr {$core_x1 - $tag_state_width}] $y R0
            set y [expr {$y + $tag_state_height + $stack_gap}]
        }
        place_fixed [lindex $policy_macros 0] [expr {$core_x1 - $policy_width}] $y R0

        # Cut the rows around the macros and insert the well taps
        cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
        tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
    }
    set sums [area_by_kind]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
    expr {([uplevel #0 {set cell_area}] + [dict get $sums taps] + [dict get $sums macros]) / $core_area}
}

# Build the floorplan and report its utilization
set utilization [build_floorplan $core_width]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, target %g%%" $core_width $core_height \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# Place the pins on the north edge, clk at its middle, each interface above its logic
set pin_layers {M5 M3}
place_pin -pin_name clk -layer M5 -location [list [expr {$die_x1 / 2}] $die_y1] -pin_size {0.024 0.084} \
    -force_to_die_boundary

proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
proc north {x0 x1} { format "top:%.3f-%.3f" $x0 $x1 }
set pin_groups [list \
    [north $core_x0 $pick_x0] [bus fill_data 0 255] \
    [north $pick_x0 [expr {$pick_x0 + $channel(pick) / 2 - 1}]] \
        [concat fill_valid fill_ready fill_err [bus fill_id 0 3] rst_n scan_en test_mode] \
    [north [expr {$pick_x0 + $channel(pick) / 2 + 1}] $pointer_x0] \
        [concat [bus scan_in 0 3] [bus scan_out 0 3]] \
    [north $pointer_x0 $probe_x0] [bus fill_data 256 511] \
    [north $probe_x0 [expr {$probe_x0 + $channel(probe)}]] \
        [concat miss_valid miss_ready [bus miss_line 0 25] [bus miss_id 0 3] cfg_valid cfg_write [bus cfg_addr 0 7] [bus cfg_wdata 0 45] \
        [bus cfg_rdata 0 31] cfg_rvalid] \
    [north [expr {$probe_x0 + $channel(probe)}] $core_x1] \
        [concat probe_valid probe_ready [bus probe_data 0 50] resp_valid resp_ready [bus resp_data 0 50]]]
foreach {region pins} $pin_groups {
    set_io_pin_constraint -region $region -pin_names $pins
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 0.144

# Swap the flops to their scan twins
swap_scan_flops scan_en

report_figures $level floorplan
save_stage $level floorplan
