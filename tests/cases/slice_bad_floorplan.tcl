# Bad slice floorplan
#
# Turns a placed slice into one that breaks three rules of the floorplan check:
# node macro 1 turned to face the wrong way, a probe pin moved to the south
# edge, and chain 0 cut at its tenth stage. The check must fail on the result.
#   TEST_IN=placed.def TEST_OUT=bad.def openroad -exit tests/cases/slice_bad_floorplan.tcl

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(TEST_IN)
set block [ord::get_db_block]

# Turn the second node macro from the west so that its pins leave the compare channel
set nodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend nodes [list [[$inst getBBox] xMin] $inst] }
}
set macro [lindex [lsort -integer -index 0 $nodes] 1 1]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM
puts "test: [$macro getName] turned to MY"

# Move probe_valid to the south edge
set pin [lindex [[$block findBTerm probe_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm probe_valid]]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED
puts "test: probe_valid moved to the south edge"

# Cut chain 0 after its tenth stage
# Repair may have put buffers or inverter pairs on the chain, so they are followed.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out] }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set stage 0} {$stage < 10} {incr stage} {
    set loads [scan_loads $net]
    if {![llength $loads]} { error "test: chain 0 ends before stage $stage" }
    set net [[[lindex $loads 0] getInst] findITerm QN]
    set net [$net getNet]
}
foreach iterm [scan_loads $net] {
    $iterm disconnect
    puts "test: chain 0 cut at [[$iterm getInst] getName]"
}

write_def $::env(TEST_OUT)
puts "test: wrote $::env(TEST_OUT)"
exit
