# Provisional slice abstract

# This LEF and Liberty view stand in for the slice's own until the slice hands
# them over, so they are written under build/ and never kept.

source flow/common/platform.tcl
read_lef $tech_lef

set out_dir build/homam_ixc/abstract
file mkdir $out_dir

# Ports of the slice: name, direction, width
set slice_ports {
    probe_valid input 1     probe_ready output 1    probe_data input 51
    resp_valid output 1     resp_ready input 1      resp_data output 51
    miss_valid output 1     miss_ready input 1      miss_line output 26    miss_id output 4
    fill_valid input 1      fill_ready output 1     fill_id input 4        fill_err input 1
    fill_data input 512
    cfg_valid input 1       cfg_write input 1       cfg_addr input 8       cfg_wdata input 46
    cfg_rvalid output 1     cfg_rdata output 32
    clk input 1             rst_n input 1           scan_en input 1        test_mode input 1
    scan_in input 4         scan_out output 4
}

# Budgets in ps from the slice's functional constraints: the time that the
# top keeps outside each kind of pin, out of the 1,111 ps period. A ready
# signal passes the top's arbiters in the same cycle and keeps 780 ps; every
# other data port is registered beside the slice and keeps 250 ps. The slice
# keeps the rest less its 30 ps of uncertainty. Its outputs' arcs are given
# before the top's 5% late derate, so that the derated arc is that time.
set period 1111
set uncertainty 30
set late_derate 1.05
set ready_ports {probe_ready fill_ready resp_ready miss_ready}
set ready_outside 780
set data_outside 250
proc inside_budget {name} {
    global period uncertainty ready_ports ready_outside data_outside
    set outside [expr {$name in $ready_ports ? $ready_outside : $data_outside}]
    expr {$period - $outside - $uncertainty}
}

# Take the outline, pins and supply straps from the slice's layout, the power
# grid's stage if it has one, else lay them out from the planned size
set slice_def ""
foreach stage {pdn floorplan} {
    if {$slice_def eq "" && [file exists build/ixc_slice/$stage/ixc_slice.def]} {
        set slice_def build/ixc_slice/$stage/ixc_slice.def
    }
}
set pins {}
set straps {VDD {} VSS {}}
if {$slice_def ne ""} {
    set source "the slice layout $slice_def"
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    read_def $slice_def
    set slice_block [ord::get_db_block]
    set dbu [expr {double([$slice_block getDbUnitsPerMicron])}]
    set die [$slice_block getDieArea]
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    foreach bterm [$slice_block getBTerms] {
        set name [$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
                if {$name in {VDD VSS}} {
                    dict lappend straps $name [lrange $shape 1 end]
                } else {
                    lappend pins [list $name {*}$shape]
                }
            }
        }
    }
} else {
    # Planned outline, 210 x 95 um, on the top's placement and track grid
    set source "the planned slice size"
    set width 210.168
    set height 95.04
    set order {}
    foreach {name direction bits} $slice_ports {
        for {set i 0} {$i < $bits} {incr i} {
            lappend order [expr {$bits == 1 ? $name : "$name\[$i\]"}]
        }
    }

    # Spread the pins over the north edge on M5 tracks, clk at the middle
    set order [lsearch -all -inline -not -exact $order clk]
    set track 0.048
    set first_track 0.012
    set tracks [expr {int(($width - 2 * $first_track) / $track)}]
    set step [expr {$tracks / ([llength $order] + 1)}]
    set start [expr {($tracks - $step * [llength $order]) / 2}]
    set depth 0.3
    set index 0
    foreach name [linsert $order [expr {[llength $order] / 2}] clk] {
        set x [expr {$first_track + ($start + $index * $step) * $track}]
        lappend pins [list $name M5 [expr {$x - 0.012}] [expr {$height - $depth}] [expr {$x + 0.012}] $height]
        incr index
    }
}

# Without the slice's grid, put its supply straps on M6 at the slice's planned pitch
if {![llength [dict get $straps VDD]]} {
    set strap_width 0.288
    set strap_pitch 5.4
    set strap_offset 1.35
    set strap_gap 0.384
    for {set y $strap_offset} {$y + $strap_gap + $strap_width < $height - 1.0} {set y [expr {$y + $strap_pitch}]} {
        dict lappend straps VDD [list 0.0 $y $width [expr {$y + $strap_width}]]
        set y2 [expr {$y + $strap_gap}]
        dict lappend straps VSS [list 0.0 $y2 $width [expr {$y2 + $strap_width}]]
    }
}
puts "abstract: ixc_slice outline [format %.3f $width] x [format %.3f $height] um from $source, [llength $pins] pin shapes, [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps"

# Write the LEF
set lef [open $out_dir/ixc_slice.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO ixc_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ixc_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set directions {}
foreach {name direction bits} $slice_ports { dict set directions $name $direction }
foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    regsub {\[.*} $name {} base
    set direction [string toupper [dict get $directions $base]]
    set use [expr {$base eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    puts $lef "    END\n  END $name"
}
foreach net {VDD VSS} use {POWER GROUND} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    foreach box [dict get $straps $net] {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    }
    puts $lef "    END\n  END $net"
}

# Block M1 to M6 over the slice, but for a band along the pin edge on the pin layers
set pin_band 0.5
puts $lef "  OBS"
foreach layer {M1 M2 M4 M6} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
foreach layer {M3 M5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width [expr {$height - $pin_band}]]
}
puts $lef "  END\nEND ixc_slice\n\nEND LIBRARY"
close $lef

# Write the Liberty view: setup and hold at the inputs, clock to output at the outputs
set lib [open $out_dir/ixc_slice.lib w]
puts $lib "library (ixc_slice) \{
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  default_max_transition : 320 ;"
set widths {}
foreach {name direction bits} $slice_ports {
    if {$bits > 1 && $bits ni $widths} { lappend widths $bits }
}
foreach bits [lsort -integer $widths] {
    puts $lib "  type (bus$bits) \{
    base_type : array ;
    data_type : bit ;
    bit_width : $bits ;
    bit_from : [expr {$bits - 1}] ;
    bit_to : 0 ;
    downto : true ;
  \}"
}
puts $lib "  cell (ixc_slice) \{
    area : [format %.1f [expr {$width * $height}]] ;
    is_macro_cell : true ;
    dont_use : true ;
    dont_touch : true ;"
proc scalar {name value} { format "        %s (scalar) \{ values (\"%.1f\") ; \}" $name $value }
foreach {name direction bits} $slice_ports {
    set group [expr {$bits > 1 ? "bus ($name) \{\n      bus_type : bus$bits ;" : "pin ($name) \{"}]
    puts $lib "    $group\n      direction : $direction ;"
    if {$name eq "clk"} {
        puts $lib "      clock : true ;\n      capacitance : 4.0 ;\n    \}"
        continue
    }

    # Scan data passes the slice's scan flops, whose scan inputs the functional
    # mode's scan enable turns off, so the view gives these pins no arcs.
    if {$name in {scan_in scan_out}} {
        puts $lib "      capacitance : 0.6 ;\n    \}"
        continue
    }
    set budget [inside_budget $name]
    if {$direction eq "input"} {
        puts $lib "      capacitance : 0.6 ;"
        foreach {kind value} [list setup_rising $budget hold_rising 10] {
            puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $kind ;"
            puts $lib "[scalar rise_constraint $value]\n[scalar fall_constraint $value]\n      \}"
        }
    } else {
        puts $lib "      max_capacitance : 40.0 ;"
        puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
        set arc [expr {$budget / $late_derate}]
        puts $lib "[scalar cell_rise $arc]\n[scalar cell_fall $arc]"
        puts $lib "[scalar rise_transition 30]\n[scalar fall_transition 30]\n      \}"
    }
    puts $lib "    \}"
}
puts $lib "  \}\n\}"
close $lib
puts "abstract: wrote $out_dir/ixc_slice.lef and $out_dir/ixc_slice.lib"
