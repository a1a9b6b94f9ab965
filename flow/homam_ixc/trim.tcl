# Top clock trim on the routed database
#
# The clock tree lines its clusters up at SS in whole delay buffers of about
# 24 ps. Measured flat across the hierarchy on sign-off's extraction of run
# homam_ixc_signoff_4, two clusters set the clock's extremes:
#  - at FF, the registers under clk_tap_ahb (u_cfg, u_ahb_if and the AHB
#    reset synchronizers), behind a chain of eight delay buffers, come last,
#    17.5 ps after every other sink (466.2 ps against 448.7);
#  - at SS, the AXI 1 arbiter's skid registers under clk_tap_strip_w_gates,
#    whose first tree buffer drives eight leaves with a 58 ps edge, come last
#    (714.2 ps against the earliest slice register's 638.4).
# The trims below give buffers of those branches the kit's SLVT threshold in
# place of LVT: the eight delay buffers and the tap of the AHB cluster, and
# the strip gates' first tree buffer. The cells of the three thresholds share
# their outline and pins, so no cell moves and no wire changes; only the
# masters change. SLVT gains about three times as much at SS as at FF, and
# the AHB cluster must not become the top's earliest at SS by more than its
# 50 ps skew allows, so its tree under the tap keeps LVT. On that extraction,
# with these cells swapped in the timer, the flat skew came to 66.7 ps at SS
# and 71.2 ps at FF (75.8 and 82.8 before), the top registers' skew at SS to
# 44.2 ps (49.8), and the flat setup and hold slacks stayed as they were.
# With the tap's tree swapped as well, FF came to 68.5 ps but the top
# registers' skew at SS to 52.7 ps. Each entry names a pattern and the count
# of instances it must match, so that a tree built differently stops the
# stage instead of trimming other buffers.

source flow/homam_ixc/setup.tcl

# pattern, count of instances it must match, threshold tag to give them
set trims {
    clk_tap_ahb_delay*                      8   SL
    clk_tap_ahb                             1   SL
    clkbuf_0_clk_tap_strip_w_gates_clk      1   SL
}

set flow_corners {SS}
read_top_views
read_db build/$level/fix/$level.odb
set clock_tree_built 1
read_spef build/$level/fix/$level.spef
read_top_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Arrival of the clock at the output of a cell, at SS on the routing stage's
# extraction (sign-off extracts the DEF again, and the flat timing check
# judges the result)
proc output_arrival {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            return [get_property $pin arrival_max_rise]
        }
    }
    error "trim: [$inst getName] has no output"
}

set chosen {}
foreach {pattern count tag} $trims {
    set insts {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend insts $inst }
    }
    if {[llength $insts] != $count} {
        error "trim: $pattern matches [llength $insts] instances, $count expected"
    }
    foreach inst $insts {
        set old [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_[A-Z]+$} $old "_ASAP7_75t_$tag" new]} { error "trim: $old is not a kit cell" }
        set master [$db findMaster $new]
        if {$master eq "NULL"} { error "trim: no master $new" }
        lappend chosen [list [$inst getName] $inst $old $master [output_arrival $inst]]
    }
}
# The tree's cells are kept from repair (dont_touch): lift that for the swap
# alone and set it again
foreach item $chosen {
    set inst [lindex $item 1]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [lindex $item 3]
    $inst setDoNotTouch $kept
}
set swapped 0
foreach item [lsort -index 0 $chosen] {
    lassign $item name inst old master before
    puts [format "trim: %-40s %s -> %s, clock out at %.1f ps, was %.1f" $name $old [$master getName] \
        [output_arrival $inst] $before]
    incr swapped
}
puts "trim: $swapped clock buffers given another threshold"

# The wires are the routing stage's, unchanged: check them and report
check_placement
set faults [check_wiring]
if {$faults} { error "trim: the wiring has $faults faults" }
report_tns
report_wns
report_worst_slack -min
report_figures $level trim [list trimmed_cells $swapped]
save_stage $level trim
