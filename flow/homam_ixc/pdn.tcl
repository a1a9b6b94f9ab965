# Top power grid

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/floorplan/$level.odb
read_top_constraints

set block [ord::get_db_block]
set geometry [top_geometry]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Join the supply pins of cells, taps and slices
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the middle of the slices' supply pins
# Every slice pin spans the slice's width, so the middle lies on one x in each
# column.
set slice_middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ixc_slice"} { continue }
    set box [$inst getBBox]
    lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set slice_middles [lsort -real -unique $slice_middles]
if {[llength $slice_middles] != 2} { error "pdn: slices in [llength $slice_middles] columns, 2 expected" }
set west_middle [lindex $slice_middles 0]
lassign [dict get $geometry core_polygon] core_x0 core_y0

# Strap sizes in um
set m7_width 0.544
set m7_spacing 0.16
set m7_pitch 21.6
set middle_gap 0.96
set mesh_width 1.5
set mesh_spacing 1.0
set mesh_pitch 5.0
set bump_pitch 40.0
set pad_size 12.0

# Place the M7 pairs
# One pair stands in the middle of the channel between the columns, and the
# rest follow at the pitch of the first top layouts. Every strap runs the
# whole height, so that a route over a slice meets no strap where it enters
# a channel or the hub.
lassign [dict get $geometry column_channel] channel_x0 - channel_x1
set channel_middle [expr {($channel_x0 + $channel_x1) / 2.0}]
set m7_offset [expr {fmod($channel_middle - $core_x0, $m7_pitch)}]

# Place a pair on the middle of each column
# The drop analysis draws a slice's current from the middle of each of its
# pins, so a pair runs along that line in both columns. The slice's clk pin
# is there too, and the gap inside the pair keeps about a dozen M7 tracks
# free above it.
set column_pitch [expr {[lindex $slice_middles 1] - $west_middle}]
set middle_step [expr {$m7_width + $middle_gap}]
set middle_offset [expr {$west_middle - $middle_step / 2.0 - $core_x0}]

# Place the mesh and bump columns
# VSS bumps stand half a bump pitch and half a mesh pitch from VDD's, in both
# directions, so that they land on VSS straps. The west column's middle lies
# halfway between a VDD and a VSS bump column, 11.25 um from each.
set mesh_step [expr {$mesh_width + $mesh_spacing}]
set vss_shift [expr {($bump_pitch + $mesh_pitch) / 2.0}]
set vdd_bump_x [expr {$west_middle - $vss_shift / 2.0}]
set m9_offset [expr {fmod($vdd_bump_x - $mesh_step - $core_x0, $mesh_pitch)}]
set m9_offset [expr {fmod($m9_offset + $mesh_pitch, $mesh_pitch)}]

# Start the VDD bump rows 30 um above the core's south edge, as in the bump plan
set vdd_bump_y [expr {$core_y0 + 30.0}]
set m8_offset [expr {fmod($vdd_bump_y - $mesh_step - $core_y0, $mesh_pitch)}]
set m8_offset [expr {fmod($m8_offset + $mesh_pitch, $mesh_pitch)}]

# Build the core grid
# Rails and M5 and M6 straps feed the top's own cells, and the M8 and M9 mesh
# takes the bumps.
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $middle_gap -pitch $column_pitch -offset $middle_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 needs a cut pitch above its spacing, and V8 one that keeps the via
# arrays on the wide straps apart.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to the slices' M6 pins at every crossing
define_pdn_grid -name slice -macro -cells ixc_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every supply reaches its pins
check_power_grid -net VDD
check_power_grid -net VSS

# Find the middle of each strap of a net on a layer
proc strap_middles {net layer} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set middles {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
            if {$layer eq "M9"} {
                lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    lsort -real -unique $middles
}

proc inside_core {x y margin} {
    global geometry
    lassign [dict get $geometry core_polygon] x0 y0 x1 - - strip_y1 notch_x - - y1
    if {$x < $x0 + $margin || $y < $y0 + $margin || $x > $x1 - $margin || $y > $y1 - $margin} { return 0 }
    expr {$x <= $notch_x - $margin || $y <= $strip_y1 - $margin}
}

proc on_lattice {value origin pitch} {
    set phase [expr {fmod($value - $origin, $pitch)}]
    expr {abs($phase) < 0.01 || abs(abs($phase) - $pitch) < 0.01}
}

# Write the bumps and their feed points
# Each pad lands on its rail's M9 straps, so the drop analysis is fed at every
# crossing of that rail's M8 and M9 straps under the pad.
file mkdir build/$level/pdn
set out [open build/$level/pdn/bumps.txt w]
set half [expr {$pad_size / 2.0}]
foreach net {VDD VSS} shift [list 0.0 $vss_shift] {
    set columns [strap_middles $net M9]
    set rows [strap_middles $net M8]
    set bumps 0
    set points 0
    foreach bump_x $columns {
        if {![on_lattice $bump_x [expr {$vdd_bump_x + $shift}] $bump_pitch]} { continue }
        foreach bump_y $rows {
            if {![on_lattice $bump_y [expr {$vdd_bump_y + $shift}] $bump_pitch]} { continue }
            if {![inside_core $bump_x $bump_y $half]} { continue }
            incr bumps
            foreach x $columns {
                if {abs($x - $bump_x) > $half} { continue }
                foreach y $rows {
                    if {abs($y - $bump_y) > $half} { continue }
                    puts $out [format "%s M9 %.3f %.3f" $net $x $y]
                    incr points
                }
            }
        }
    }
    if {!$bumps} { error "pdn: no $net bump lands on a $net strap" }
    puts "pdn: $net has $bumps bumps at a $bump_pitch um pitch, fed at $points points under $pad_size um pads"
}
close $out

report_figures $level pdn
save_stage $level pdn
