# Top placement

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/pdn/$level.odb
read_top_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set geometry [top_geometry]
proc um {value} { ord::microns_to_dbu $value }

# Registers that a net reaches, or is reached from, through a few cells of logic
proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match DFF* $name] || [string match SDF* $name]}
}
proc registers_after {nets {levels 4}} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { continue }
            if {[is_register $inst]} { lappend found [$inst getName]; continue }
            if {$levels == 0} { continue }
            set outputs {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend outputs [$out getNet] }
            }
            lappend found {*}[registers_after $outputs [expr {$levels - 1}]]
        }
    }
    lsort -unique $found
}
proc registers_before {nets {levels 4}} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { continue }
            if {[is_register $inst]} { lappend found [$inst getName]; continue }
            if {$levels == 0} { continue }
            set inputs {}
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend inputs [$in getNet] }
            }
            lappend found {*}[registers_before $inputs [expr {$levels - 1}]]
        }
    }
    lsort -unique $found
}

# Keep a set of registers inside a box, other cells free to share it
set grouped [dict create]
proc keep_in_box {name box registers} {
    global block grouped
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { um $value }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach register $registers {
        if {[dict exists $grouped $register]} { continue }
        set inst [$block findInst $register]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
        $group addInst $inst
        dict set grouped $register $group
        incr count
    }
    puts [format "place: %4d registers kept in %s {%s}" $count $name \
        [join [lmap value $box { format %.1f $value }]]]
}

# Slice-side registers stand beside the slice's pin edge: those that drive
# one slice's data inputs alone and those that capture one slice's data
# outputs alone. The response and miss skids are left out, because the lane
# and AXI arbiters pop them in the same cycle, so they stand in the hub or the
# strip with their arbiter. Registers on the ready signals are left to the
# placer, as every register behind a handshake would follow them.
set side_depth 5.4
set hub_registers {*.u_hold.*}
set captured [dict create]
set driven [dict create]
foreach {name column slot orientation} $slice_slots {
    set inputs {}
    set outputs {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        set pin [[$iterm getMTerm] getName]
        if {[string match *_ready $pin] || [string match scan_* $pin]} { continue }
        if {[$iterm isOutputSignal]} { lappend outputs $net } else { lappend inputs $net }
    }
    foreach register [registers_after $outputs] {
        if {![matches_any $register $hub_registers]} { dict lappend captured $register $name }
    }
    foreach register [registers_before $inputs] {
        if {![matches_any $register $hub_registers]} { dict lappend driven $register $name }
    }
}

# The slice pin nearest a register in the netlist, a few cells away at most
proc slice_pin_of {inst slice {levels 2}} {
    set frontier [list $inst]
    set seen {}
    for {set level 0} {$level <= $levels} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $seen} { continue }
                lappend seen $net
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $slice} { return $other }
                    if {![[[$other getInst] getMaster] isBlock]} { lappend next [$other getInst] }
                }
            }
        }
        set frontier $next
    }
    return ""
}

# Split each slice's band into boxes over the runs of pins that its registers
# serve, so that a register stands near its own pins and not anywhere along
# the slice's edge
set cluster_gap 20.0
set cluster_margin 5.0
set side_fill 0.4
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach {name column slot orientation} $slice_slots {
    set slice [$block findInst $name]
    set placed {}
    set loose {}
    foreach table [list $captured $driven] {
        dict for {register slices} $table {
            if {[lsort -unique $slices] ne [list $name]} { continue }
            set pin [slice_pin_of [$block findInst $register] $slice]
            if {$pin eq ""} { lappend loose $register; continue }
            set box [$pin getBBox]
            lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $register]
        }
    }
    lassign [pin_edge_box $geometry $name $side_depth] x0 y0 x1 y1
    set clusters {}
    set current {}
    foreach item [lsort -real -index 0 $placed] {
        if {[llength $current] && [lindex $item 0] - [lindex $current end 0] > $cluster_gap} {
            lappend clusters $current
            set current {}
        }
        lappend current $item
    }
    if {[llength $current]} { lappend clusters $current }

    # Widen each box until its registers fill no more than a share of it, and
    # join boxes that then overlap
    set boxes {}
    foreach cluster $clusters {
        set area 0.0
        foreach item $cluster {
            set master [[$block findInst [lindex $item 1]] getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
        set middle [expr {([lindex $cluster 0 0] + [lindex $cluster end 0]) / 2}]
        set half [expr {max(([lindex $cluster end 0] - [lindex $cluster 0 0]) / 2 + $cluster_margin,
            $area / $side_fill / ($y1 - $y0) / 2)}]
        set registers [lmap item $cluster { lindex $item 1 }]
        set box [list [expr {max($x0, $middle - $half)}] [expr {min($x1, $middle + $half)}] $registers]
        if {[llength $boxes] && [lindex $box 0] <= [lindex $boxes end 1]} {
            lassign [lindex $boxes end] from to earlier
            set box [list $from [expr {max($to, [lindex $box 1])}] [concat $earlier $registers]]
            set boxes [lreplace $boxes end end $box]
        } else {
            lappend boxes $box
        }
    }
    set index 0
    foreach box $boxes {
        lassign $box from to registers
        if {$index == 0} { lappend registers {*}$loose }
        keep_in_box ${name}_side_$index [list $from $y0 $to $y1] $registers
        incr index
    }
}

# Port registers, and the rest of each AXI port's registers with the fill bus
# register among them, stand in boxes inside the hub and the strip, clear of
# the slice-side bands: lanes and reset along the west edge, AXI 0 along the
# notch's west edge, AXI 1 in the strip under the notch, on the way to its
# slices and to slot 3, and AHB at the foot of the channel between the columns
proc port_terms {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}
proc port_registers {bterms} {
    set inputs {}
    set outputs {}
    foreach bterm $bterms {
        if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
    }
    lsort -unique [concat [registers_after $inputs] [registers_before $outputs]]
}

# The box over a row of pins, reaching inward by a depth and past its ends by a margin
proc pin_band {bterms edge depth margin} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set xs {}
    set ys {}
    foreach bterm $bterms {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
        lappend ys [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    switch $edge {
        west  { list $x0 [expr {$y0 - $margin}] [expr {$x1 + $depth}] [expr {$y1 + $margin}] }
        east  { list [expr {$x0 - $depth}] [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}] }
        south { list [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] [expr {$y1 + $depth}] }
        north { list [expr {$x0 - $margin}] [expr {$y0 - $depth}] [expr {$x1 + $margin}] $y1 }
    }
}

proc registers_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} { continue }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend found [$inst getName] }
        }
    }
    return $found
}
proc clip {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

lassign [dict get $geometry hub] hub_x0 hub_y0 hub_x1 hub_y1
lassign [dict get $geometry strip] strip_x0 strip_y0 strip_x1 strip_y1
set hub_inner [list $hub_x0 [expr {$hub_y0 + $side_depth}] $hub_x1 [expr {$hub_y1 - $side_depth}]]
set strip_inner [list $strip_x0 [expr {$strip_y0 + $side_depth}] $strip_x1 $strip_y1]
set port_depth 24.0
set port_margin 10.0
set axi0_depth 48.0

set bterms [port_terms {lane_* rst_n}]
keep_in_box lanes [clip [pin_band $bterms west $port_depth $port_margin] $hub_inner] [port_registers $bterms]

set bterms [port_terms axi0_*]
keep_in_box axi0 [list [expr {$hub_x1 - $axi0_depth}] [lindex $hub_inner 1] $hub_x1 [lindex $hub_inner 3]] \
    [concat [port_registers $bterms] [registers_named {u_axi_rd_0.* u_axi_arb_0.*}]]

set bterms [port_terms axi1_*]
keep_in_box axi1 [clip [pin_band $bterms north $port_depth $port_margin] $strip_inner] \
    [concat [port_registers $bterms] [registers_named {u_axi_rd_1.* u_axi_arb_1.*}]]

# The response skids stand in a band along the hub's south edge, east of the
# lane registers and their response arbiters. Left to the placer, those of the
# slices in slots 1 and 2 of both columns stood in the channels between them,
# and their buses to the hub crowded the channel above slot 2.
set lanes_box [clip [pin_band [port_terms {lane_* rst_n}] west $port_depth $port_margin] $hub_inner]
set responses_width 80.0
set responses_depth 10.0
keep_in_box responses [list [lindex $lanes_box 2] [lindex $hub_inner 1] \
    [expr {[lindex $lanes_box 2] + $responses_width}] [expr {[lindex $hub_inner 1] + $responses_depth}]] \
    [registers_named {u_rsp_xbar.g_slice*}]

set bterms [port_terms {ahb_* hresetn}]
keep_in_box ahb [pin_band $bterms south $port_depth $port_margin] [port_registers $bterms]

# Keep the placer out of the channel between the columns above the AHB
# registers, and out of its mouth where it meets the hub and the strip. It is
# the only gap that joins the hub to the lower channels, and cells placed in
# it pull the nets that pass over the slices into its few vertical tracks.
# Cells at the mouth took the vertical tracks that every route into the
# channel passes.
lassign [dict get $geometry column_channel] gap_x0 gap_y0 gap_x1 gap_y1
set ahb_top [expr {$gap_y0 + $port_depth + $port_margin}]
set mouth_depth 10.8
set blockage [odb::dbBlockage_create $block [um $gap_x0] [um $ahb_top] [um $gap_x1] [um [expr {$gap_y1 + $mouth_depth}]]]
$blockage setSoft

# Place each clock gate with its registers
# Left free, a gate stood beside the logic of its enable, and its gated net
# ran to registers kept beside a far slice: the gate for slice 5's probe
# registers stood in the hub, 600 um from them, where slice 5's ready
# reached its enable too late. A gate joins the box that holds most of its
# registers.
set gates_kept 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    set votes [dict create]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $grouped $name]} { dict incr votes [dict get $grouped $name] }
    }
    if {![dict size $votes]} { continue }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    $best addInst $inst
    incr gates_kept
}
puts "place: $gates_kept clock gates kept with their registers"

# Buffer the ports, so that each has its own driver or load at the pin
buffer_ports

global_placement -timing_driven -density $place_density

# Stitch the chains by location, keeping the synchronizers' first stages off
# their ends. The placement is not run again, because the scan nets would pull
# the far groups of registers on each chain together.
file mkdir build/$level/place
stitch_top_chains 8 $sync_first_stages {u_ahb_if.ack_err* u_ahb_if.ack_rdata*} \
    {u_ahb_if.request_addr* u_ahb_if.request_write* u_ahb_if.request_wdata*} build/$level/place/scan_chains.txt
move_scan_port_buffers 8
estimate_parasitics -placement
check_flow_rules
write_def build/$level/place/global.def
write_verilog build/$level/place/global.v

# Build scan_en's tree by location
# scan_en reaches every scan flop, clock gate and slice, over 7,000 pins
# across the die, and case analysis hides its net from the repairs. Left to
# them, it reached the clock gates with 370 ps of slew and a repair buffer
# with 860 ps at sign-off. Each tile of the die that holds loads gets a
# buffer of its own, the tiles of each block a buffer over them, and the
# port a buffer that feeds the blocks. The repair then splits the tiles that
# hold more loads than one buffer drives, with the case analysis lifted.
proc sta_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc buffer_by_tile {net size cell prefix} {
    set tiles [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [$iterm getAvgXY] - x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        dict lappend tiles "[expr {int($x / $size)}] [expr {int($y / $size)}]" [list [sta_pin $iterm] $x $y]
    }
    dict for {tile items} $tiles {
        set xs [lmap item $items { lindex $item 1 }]
        set ys [lmap item $items { lindex $item 2 }]
        insert_buffer -buffer_cell $cell -load_pins [lmap item $items { lindex $item 0 }] \
            -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
            -buffer_name $prefix -net_name $prefix
    }
    puts "place: [dict size $tiles] buffers of ${size} um tiles on [$net getName]"
}

# Take off the buffers that the timing-driven placement put on a net
proc remove_buffer_tree {net} {
    set loads {}
    set buffers {}
    set inner {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        lappend inner {*}$next
        set frontier $next
    }
    foreach inst $buffers { odb::dbInst_destroy $inst }
    foreach old $inner { odb::dbNet_destroy $old }
    foreach iterm $loads { $iterm connect $net }
    puts "place: [llength $buffers] buffers taken off [$net getName], [llength $loads] loads on it"
}

set scan_tile 40.0
set scan_block 160.0
set scan_net [[$block findBTerm scan_en] getNet]
remove_buffer_tree $scan_net
buffer_by_tile $scan_net $scan_tile BUFx4_ASAP7_75t_R scan_en_tile
buffer_by_tile $scan_net $scan_block BUFx12f_ASAP7_75t_R scan_en_block

# Give scan_en and test_mode a buffer at their pins
foreach port {scan_en test_mode} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_port \
        -location [list [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}] [ord::dbu_to_microns [$box yMin]]]
}

# Repair the limits, on the test inputs too
# Wires over 150 um are cut and a fifth of each slew limit is kept in hand:
# sign-off's extraction read the slews of long nets up to a fifth higher.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 150 -slew_margin 20 -case_ports
read_top_constraints
detailed_placement
check_placement
file mkdir build/$level/place
report_figures $level place
file rename -force build/$level/place/figures.txt build/$level/place/figures_before_repair.txt

# Repair setup at the slow corner on the placement's wires, then legalize
# again. The global routes of the long wires to the far slices came out up to
# 160 ps slower than the placement's estimate, so the repair keeps a margin.
repair_timing -setup -setup_margin 100
detailed_placement
check_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > build/$level/place/timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 > build/$level/place/paths.rpt

report_figures $level place
save_stage $level place
