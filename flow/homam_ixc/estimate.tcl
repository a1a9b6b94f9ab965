# Top timing estimate at placement

source flow/homam_ixc/setup.tcl

read_top_views
read_db build/$level/place/$level.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set out_dir build/$level/estimate
file mkdir $out_dir
puts [format "estimate: placed, ideal clocks without latency, setup WNS %.1f ps" [sta::worst_slack -max]]

# Planned clock of the specification's section "Top clock structure", in ps at SS
# The registers' mean insertion delay and skew are the expected figures of
# that section. The slice pins lead the registers by 240 to 255 ps, and a
# clock gate is clocked one buffer ahead of its registers, as placement
# already assumes.
set register_latency 640.0
set register_skew 40.0
set slice_lead_least 240.0
set slice_lead_most 255.0

# Clock paths shared by every pair of clusters: the root and hub trunk
# stages, two BUFx16f stages of about 46 ps each (31 ps of cell and 15 ps of
# wire, as the same section derives). Below them each cluster has its own
# branch, which takes the 5% derate of the constraints.
set common_trunk 92.0
set derate 0.05

# Measure the slice view's own clock tree paths before any latency is set
# The timer subtracts them from an ideal latency at a slice's clock pin, so
# each slice pin gets them added back.
lassign [slice_clock_arrivals] slice_late slice_early

# Measure the speed-up of a delay buffer and of a hold buffer from SS to FF
# Each ratio is the mean over the placed instances of the cell, on their
# placed loads.
proc corner_ratio {master {count 40}} {
    set ratios {}
    foreach cell [lrange [get_cells -quiet * -filter "ref_name == $master"] 0 [expr {$count - 1}]] {
        set name [get_full_name $cell]
        set delays {}
        foreach corner {SS FF} {
            with_output_to_variable text {
                report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -corner $corner -max
            }
            if {![regexp {Delay = ([\d.]+)} $text -> delay]} { error "estimate: no delay of $name at $corner" }
            lappend delays $delay
        }
        lappend ratios [expr {[lindex $delays 1] / [lindex $delays 0]}]
    }
    if {![llength $ratios]} { error "estimate: no placed $master to measure" }
    expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}
}
set tree_ratio [corner_ratio BUFx4_ASAP7_75t_L]
set hold_ratio [corner_ratio BUFx2_ASAP7_75t_R]
puts [format "estimate: FF delay over SS delay, delay buffer %.3f, hold buffer %.3f" $tree_ratio $hold_ratio]

# Set each clock pin's planned latency, late and early, at one corner
# The registers, gates and slices take the derate on their own branch below
# the common trunk and half the skew on either side. A port's budget counts
# from the reference register at the registers' mean, whose clock path the
# timer does not share with the capture register, so the clock itself gets
# the full derate and carries the ports.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ixc_slice"} { lappend register_pins $pin }
}
set gate_pins [clock_gate_pins]
set slice_pins [get_pins u_slice_*/clk]
proc set_planned_latencies {scale} {
    global register_latency register_skew slice_lead_least slice_lead_most gate_clock_lead common_trunk derate
    global slice_late slice_early register_pins gate_pins slice_pins
    set mean [expr {$scale * $register_latency}]
    set half_skew [expr {$scale * $register_skew / 2}]
    set trunk [expr {$scale * $common_trunk}]
    set_clock_latency -max [expr {$mean * (1 + $derate)}] [get_clocks clk]
    set_clock_latency -min [expr {$mean * (1 - $derate)}] [get_clocks clk]

    set late [expr {$mean + $half_skew + $derate * ($mean - $trunk)}]
    set early [expr {$mean - $half_skew - $derate * ($mean - $trunk)}]
    set_clock_latency -max $late $register_pins
    set_clock_latency -min $early $register_pins

    set gate [expr {$mean - $scale * $gate_clock_lead}]
    set_clock_latency -max [expr {$gate + $half_skew + $derate * ($gate - $trunk)}] $gate_pins
    set_clock_latency -min [expr {$gate - $half_skew - $derate * ($gate - $trunk)}] $gate_pins

    set slice_latest [expr {$mean - $scale * $slice_lead_least}]
    set slice_earliest [expr {$mean - $scale * $slice_lead_most}]
    set_clock_latency -max [expr {$slice_latest + $derate * ($slice_latest - $trunk) - $slice_late}] $slice_pins
    set_clock_latency -min [expr {$slice_earliest - $derate * ($slice_earliest - $trunk) - $slice_early}] $slice_pins
    puts [format "estimate: latencies x%.3f, registers %.1f to %.1f ps, ports from %.1f to %.1f ps" \
        $scale $early $late [expr {$mean * (1 - $derate)}] [expr {$mean * (1 + $derate)}]]
}

# Collect endpoint slacks in ps, by endpoint pin name
proc endpoint_slacks {args} {
    set found [dict create]
    foreach path [find_timing_paths -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
        set name [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
    }
    return $found
}

# Time setup and hold at SS with the planned clock
set_planned_latencies 1.0
set setup [endpoint_slacks -path_delay max -corner SS -slack_max 600]
puts [format "estimate: planned clock, setup WNS %.1f ps on %d endpoints under 600 ps" \
    [sta::worst_slack -max] [dict size $setup]]
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -fields {input_pin} -digits 1 > $out_dir/clock_paths.rpt

# Hold buffers are added after the tree until every hold slack has 20 ps in
# hand, as the routing stage repairs, at SS and at FF. Each endpoint short of
# that is charged the missing delay, at FF scaled up by the hold buffer's
# speed-up, since the buffers that pad it also lie on its setup path.
set hold_margin 20.0
set hold_ss [endpoint_slacks -path_delay min -corner SS -slack_max $hold_margin]
set_planned_latencies $tree_ratio
set hold_ff [endpoint_slacks -path_delay min -corner FF -slack_max $hold_margin]
puts [format "estimate: endpoints under %.0f ps of hold, %d at SS and %d at FF" $hold_margin [dict size $hold_ss] [dict size $hold_ff]]

# Charge the padding to each endpoint's setup slack
set padding [dict create]
dict for {name slack} $hold_ss { dict set padding $name [expr {$hold_margin - $slack}] }
dict for {name slack} $hold_ff {
    set cost [expr {($hold_margin - $slack) / $hold_ratio}]
    if {![dict exists $padding $name] || $cost > [dict get $padding $name]} { dict set padding $name $cost }
}
set worst {}
set worst_slack Inf
set out [open $out_dir/endpoints.tsv w]
puts $out "endpoint\tsetup_ps\tpadding_ps\testimate_ps"
dict for {name slack} $setup {
    set pad [expr {[dict exists $padding $name] ? [dict get $padding $name] : 0.0}]
    set estimate [expr {$slack - $pad}]
    puts $out [format "%s\t%.1f\t%.1f\t%.1f" $name $slack $pad $estimate]
    if {$estimate < $worst_slack} { set worst_slack $estimate; set worst $name }
}
close $out
puts [format "estimate: setup WNS with hold padding %.1f ps at %s" $worst_slack $worst]

set out [open $out_dir/figures.txt w]
puts $out [format "setup_wns_ps %.1f\nworst_endpoint %s\ntree_ratio %.3f\nhold_ratio %.3f" $worst_slack $worst $tree_ratio $hold_ratio]
close $out
puts "estimate: wrote $out_dir/endpoints.tsv and figures.txt"
