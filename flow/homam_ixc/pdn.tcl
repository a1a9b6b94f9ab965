# Top power grid

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/floorplan/$level.odb
read_top_constraints

set block [ord::get_db_block]
set geometry [top_geometry]

# Join the supply pins of cells, taps and slices
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bump pitch of each rail; the M8 and M9 mesh follows it, VSS half a pitch from VDD
set bump_pitch 40.0

# Core grid: rails, M5 and M6 straps where the top has cells, M7 straps over
# everything, and the M8 and M9 mesh under the bumps
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 needs a cut pitch above its spacing, and V8 one that keeps the via
# arrays on the wide straps apart.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps that cross them land on their M6 supply pins
define_pdn_grid -name slice -macro -cells ixc_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every supply reaches its pins
check_power_grid -net VDD
check_power_grid -net VSS

# Report the bumps: the points of each rail's M9 straps at the bump pitch
# that lie inside the die's L, for the drop analysis to feed from
proc bump_points {net} {
    global bump_pitch
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set points {}
    set wires [[$block findNet $net] getSWires]
    set m9 {}
    set m8 {}
    foreach wire $wires {
        foreach box [$wire getWires] {
            if {[$box isVia]} { continue }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} { lappend m9 [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] }
            if {$layer eq "M8"} { lappend m8 [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] }
        }
    }
    foreach x [lsort -real -unique $m9] {
        foreach y [lsort -real -unique $m8] {
            if {[inside_die $x $y]} { lappend points [list $x $y] }
        }
    }
    return $points
}

proc inside_die {x y} {
    global geometry
    lassign [dict get $geometry die] x0 y0 x1 y1
    lassign [dict get $geometry notch] notch_x notch_y
    if {$x <= $x0 || $y <= $y0 || $x >= $x1 || $y >= $y1} { return 0 }
    expr {!($x >= $notch_x && $y >= $notch_y)}
}

file mkdir build/$level/pdn
set out [open build/$level/pdn/bumps.txt w]
foreach net {VDD VSS} {
    set points [bump_points $net]
    foreach point $points { puts $out [format "%s M9 %.3f %.3f" $net {*}$point] }
    puts "pdn: $net has [llength $points] bumps at a $bump_pitch um pitch"
}
close $out

report_figures $level pdn
save_stage $level pdn
