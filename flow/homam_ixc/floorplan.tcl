# Top floorplan

source flow/homam_ixc/setup.tcl

read_top_views
read_verilog build/$level/synth/$level.v
link_design $level
read_top_constraints

set block [ord::get_db_block]
set geometry [top_geometry]
lassign [dict get $geometry slice_size] slice_width slice_height
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry notch] notch_x notch_y
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, notch from (%.3f, %.3f)" \
    $slice_width $slice_height $die_x1 $die_y1 $notch_x $notch_y]

# Build the L-shaped die and core, with the notch left out of both
initialize_floorplan -site $site \
    -die_area [dict get $geometry die_polygon] \
    -core_area [dict get $geometry core_polygon]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices in their slots, pin edges toward the hub, the strip or their channel
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ixc_slice"} { lappend slices [$inst getName] }
}
if {[llength $slices] != 8} { error "floorplan: [llength $slices] slices found, 8 expected" }
foreach {name column slot orientation} $slice_slots {
    if {$name ni $slices} { error "floorplan: no slice $name" }
    set x [dict get $geometry column($column)]
    set y [dict get $geometry slot($slot)]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s in the %s column, slot %d, at (%.3f, %.3f) %s" $name $column $slot $x $y $orientation]
}

# Cut the rows at the slices and insert the well taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Spread a row of pins evenly over a stretch of an edge, on tracks of the
# layer and at least two tracks apart. Pins on a notch edge stand back from
# it, because the router takes the notch as an obstruction.
proc pin_row {pins layer edge position from to inset} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin count pitch
    }
    set origin [expr {$origin / $dbu}]
    set pitch [expr {$pitch / $dbu}]
    set tracks [expr {max(2, int(($to - $from) / [llength $pins] / $pitch))}]
    set step [expr {$tracks * $pitch}]
    set first [expr {($from + $to - $step * ([llength $pins] - 1)) / 2}]
    set first [expr {$origin + round(($first - $origin) / $pitch) * $pitch}]
    set length 0.084
    set depth [expr {$inset + $length / 2}]
    set along $first
    foreach pin $pins {
        switch $edge {
            west  { set location [list [expr {$position + $depth}] $along] }
            east  { set location [list [expr {$position - $depth}] $along] }
            south { set location [list $along [expr {$position + $depth}]] }
            north { set location [list $along [expr {$position - $depth}]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location
        set along [expr {$along + $step}]
    }
    puts [format "floorplan: %d pins on the %s edge, %s, %d tracks apart, from %.3f to %.3f um" \
        [llength $pins] $edge $layer $tracks $first [expr {$along - $step}]]
}

# Lanes on the west edge across the hub, lane by lane, clock and test pins above them
lassign [dict get $geometry hub] hub_x0 hub_y0 hub_x1 hub_y1
set edge_margin 5.0
set core_pin_span 20.0
set lane_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    set low [expr {48 * $lane}]
    set high [expr {$low + 47}]
    lappend lane_pins lane_req_valid\[$lane\] lane_req_ready\[$lane\] {*}[bus lane_req_data $low $high]
    lappend lane_pins lane_rsp_valid\[$lane\] lane_rsp_ready\[$lane\] {*}[bus lane_rsp_data $low $high]
}
set lanes_top [expr {$hub_y1 - $core_pin_span - 2 * $edge_margin}]
pin_row $lane_pins M4 west 0 [expr {$hub_y0 + $edge_margin}] $lanes_top 0
set core_pins [concat clk rst_n scan_en test_mode [bus scan_in 0 7] [bus scan_out 0 7]]
pin_row $core_pins M4 west 0 [expr {$lanes_top + $edge_margin}] [expr {$hub_y1 - $edge_margin}] 0

# AXI port 0 on the notch's west edge, across the hub
proc axi_pins {port} {
    concat ${port}_arvalid ${port}_arready [bus ${port}_araddr 0 31] [bus ${port}_arid 0 6] \
        ${port}_rvalid ${port}_rready [bus ${port}_rid 0 6] [bus ${port}_rresp 0 1] ${port}_rlast \
        [bus ${port}_rdata 0 511]
}
pin_row [axi_pins axi0] M4 east $notch_x [expr {$notch_y + $edge_margin}] [expr {$hub_y1 - $edge_margin}] $pin_inset

# AXI port 1 on the notch's south edge, above the east column, from the
# notch's corner, so that its registers and fill bus stand near the hub and
# slot 3 as well as the east column
set axi1_span 100.0
pin_row [axi_pins axi1] M5 north $notch_y [expr {$notch_x + $edge_margin}] [expr {$notch_x + $edge_margin + $axi1_span}] $pin_inset

# AHB on the south edge, at the channel between the columns
lassign [dict get $geometry column_channel] gap_x0 gap_y0 gap_x1 gap_y1
set ahb_pins [concat hclk hresetn ahb_hsel ahb_htrans\[0\] ahb_htrans\[1\] ahb_hwrite ahb_hready \
    [bus ahb_hsize 0 2] [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31] \
    ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31]]
pin_row $ahb_pins M5 south 0 $gap_x0 $gap_x1 0

# Check that every port got a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: [lrange $unplaced 0 9]" }

# Swap the flops to their scan twins
swap_scan_flops scan_en

report_figures $level floorplan
save_stage $level floorplan
