# Top set-up

set level homam_ixc
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/homam_ixc/scan.tcl

# Slice views and constraints, as the make include passes them
set slice_lef $::env(SLICE_LEF)
set slice_libs [dict create SS [list $::env(SLICE_LIB)] FF [list $::env(SLICE_LIB_FF)]]
set func_sdc $::env(TOP_SDC)

# Routing: M2 to M7, and over a slice M7 alone
set max_routing_layer M7

# Floorplan sizes in um
set die_height_target 700.0
set slice_channel 10.8
set column_gap 10.8
set strip_height 36.0
set margin_x 1.296
set margin_y 1.08
set pin_inset 0.1

# Slices by slot: column, slot from the south, orientation
set slice_slots {
    u_slice_0 west 1 R0
    u_slice_1 west 2 R0
    u_slice_4 west 3 R0
    u_slice_2 west 5 MX
    u_slice_3 west 6 MX
    u_slice_5 east 1 R0
    u_slice_6 east 2 R0
    u_slice_7 east 3 R0
}

# Planned slice insertion delay in ps, by which the top's tree reaches every
# slice pin ahead of the top's own registers
set slice_clock_lead 240.0

# Planned lead of a clock gate's pin over its registers in ps: the gate's
# own delay and one buffer under it, at SS. Until the tree is built the
# gates are timed that much early, as the tree will clock them.
set gate_clock_lead 60.0

# Wire values of the signal nets, from the extracted nets over 80 um of run
# homam_ixc_route_2: 6,827 nets, 54% of their length on M7 and 12% on M6,
# 19.4 ohm and 0.170 fF per um of routed length with the vias. The
# platform's 32.3 ohm per um is the value for M2 and M3.
set signal_resistance 1.94E-02
set signal_capacitance 1.70E-01

# Placement
set place_density 0.55
set tap_distance 25

proc read_top_views {} {
    global slice_lef slice_libs
    read_views $slice_libs
    read_lef $slice_lef
}

# The slice's clock insertion delay in ps: the middle of the latency range,
# rising edge, that the slice's clock tree report gives
proc slice_insertion_delay {} {
    set report $::env(SLICE_CTS_LOG)
    if {![file exists $report]} { error "setup: no slice clock tree report $report" }
    set file [open $report]
    set text [read $file]
    close $file
    set at [string first "rise -> rise" $text]
    if {$at < 0 || ![regexp -line {^\s*([\d.]+)\s+([\d.]+)\s+latency\s*$} [string range $text $at end] -> shortest longest]} {
        error "setup: no clock latency in $report"
    }
    expr {($shortest + $longest) / 2.0}
}

# The ideal clock arrivals that the timer gives a slice's clock pin, late on
# the launch side of a path out of the slice and early on the capture side of
# a path into it
proc slice_clock_arrivals {} {
    set pattern {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(ideal\)}
    with_output_to_variable text { report_checks -from [get_pins u_slice_0/clk] -format full_clock -digits 3 }
    set launch [regexp -all -inline -line $pattern $text]
    with_output_to_variable text { report_checks -to [get_pins u_slice_0/rst_n] -format full_clock -digits 3 }
    set capture [regexp -all -inline -line $pattern $text]
    if {![llength $launch] || ![llength $capture]} { error "setup: no ideal clock arrival at u_slice_0/clk" }
    list [lindex $launch 1] [lindex $capture end]
}

# Until the top has its tree, the slices' clock pins are taken as reached
# early by the planned slice insertion delay, as the tree will deliver them,
# so that the slice's port registers and the top's share one arrival. The timer
# already moves an ideal clock at a block pin by the block's own clock tree
# paths, the longest when the block launches and the shortest when it
# captures, so only the rest is added to each.
proc read_top_constraints {} {
    global func_sdc platform_dir slice_clock_lead gate_clock_lead signal_resistance signal_capacitance
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set gates [clock_gate_pins]
        set_clock_latency [expr {-$gate_clock_lead}] $gates
        set_clock_latency 0 [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $gates] \
            -filter "lib_pin_name == GCLK"]] -filter "direction == input"]
        lassign [slice_clock_arrivals] late early
        set_clock_latency -max [expr {-$slice_clock_lead - $late}] [get_pins u_slice_*/clk]
        set_clock_latency -min [expr {-$slice_clock_lead - $early}] [get_pins u_slice_*/clk]
        puts [format "setup: slice clock pins %.1f ps early (the slice's tree report gives %.1f), of which the slice's view gives %.1f late and %.1f early" \
            $slice_clock_lead [slice_insertion_delay] [expr {-$late}] [expr {-$early}]]
    }
}

# The clock pins of the clock gates
proc clock_gate_pins {} {
    get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Work out the outline, slots and regions from the slice's size. Every box is
# {x0 y0 x1 y1} in um. The west column holds six slots, the hub being the
# fourth; the east column holds three, with the strip and the notch above.
proc top_geometry {} {
    global die_height_target slice_channel column_gap strip_height margin_x margin_y row_height
    set master [[ord::get_db] findMaster ixc_slice]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]

    # Slices sit on a 0.432 um grid in x, where the site and the M3 and M5 tracks meet
    set x_grid 0.432
    set west_x $margin_x
    set east_x [snap_up [expr {$west_x + $width + $column_gap}] $x_grid]
    set die_width [snap_up [expr {$east_x + $width + $margin_x}] $x_grid]
    set core_x1 [expr {$die_width - $margin_x}]

    set channel [snap $slice_channel $row_height]
    set die_height [expr {[snap [expr {$die_height_target - 2 * $margin_y}] $row_height] + 2 * $margin_y}]
    set core_y0 $margin_y
    set core_y1 [expr {$die_height - $margin_y}]

    # Slots 1 to 3 from the south, slots 5 and 6 from the north
    set slot(1) $core_y0
    set slot(2) [expr {$slot(1) + $height + $channel}]
    set slot(3) [expr {$slot(2) + $height + $channel}]
    set slot(6) [expr {$core_y1 - $height}]
    set slot(5) [expr {$slot(6) - $channel - $height}]
    set hub_y0 [expr {$slot(3) + $height}]
    set hub_y1 $slot(5)
    set strip_y1 [expr {$hub_y0 + [snap_up $strip_height $row_height]}]

    # The notch: the die's northeast corner above the strip, east of the west column
    set notch_x [expr {$west_x + $width + $margin_x}]
    set notch_y [expr {$strip_y1 + $margin_y}]
    set west_x1 [expr {$west_x + $width}]
    set east_x1 [expr {$east_x + $width}]

    dict create \
        slice_size [list $width $height] \
        die [list 0 0 $die_width $die_height] \
        die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
        core_polygon [list $margin_x $core_y0 $core_x1 $core_y0 $core_x1 $strip_y1 $west_x1 $strip_y1 $west_x1 $core_y1 $margin_x $core_y1] \
        notch [list $notch_x $notch_y $die_width $die_height] \
        column(west) $west_x column(east) $east_x \
        slot(1) $slot(1) slot(2) $slot(2) slot(3) $slot(3) slot(5) $slot(5) slot(6) $slot(6) \
        hub [list $west_x $hub_y0 $west_x1 $hub_y1] \
        strip [list $west_x1 $hub_y0 $core_x1 $strip_y1] \
        column_channel [list $west_x1 $core_y0 $east_x $hub_y0] \
        channel(west12) [list $west_x [expr {$slot(1) + $height}] $west_x1 $slot(2)] \
        channel(west23) [list $west_x [expr {$slot(2) + $height}] $west_x1 $slot(3)] \
        channel(west56) [list $west_x [expr {$slot(5) + $height}] $west_x1 $slot(6)] \
        channel(east12) [list $east_x [expr {$slot(1) + $height}] $east_x1 $slot(2)] \
        channel(east23) [list $east_x [expr {$slot(2) + $height}] $east_x1 $slot(3)]
}

# The box beside a slice's pin edge where its own registers go: the channel,
# the hub or the strip that the edge faces
proc pin_edge_box {geometry instance depth} {
    global slice_slots
    lassign [dict get $geometry slice_size] width height
    foreach {name column slot orientation} $slice_slots {
        if {$name ne $instance} { continue }
        set x0 [dict get $geometry column($column)]
        set y0 [dict get $geometry slot($slot)]
        if {$orientation eq "R0"} {
            return [list $x0 [expr {$y0 + $height}] [expr {$x0 + $width}] [expr {$y0 + $height + $depth}]]
        }
        return [list $x0 [expr {$y0 - $depth}] [expr {$x0 + $width}] $y0]
    }
    error "no slot for $instance"
}
