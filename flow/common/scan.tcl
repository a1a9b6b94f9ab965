# Scan insertion on the database
#
# OpenROAD's own scan commands fail on this kit, so the flops are swapped and
# stitched here. SDFH has only QN, the same output as the DFFHQN that synthesis
# maps to, so every chain inverts at each stage.

# First stages of the synchronizers, which must not end a chain
set sync_first_stages {*sync*.meta*}

# Return the scan twin of a flop master, or an empty string
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive tag]} {
        return SDFHx${drive}_ASAP7_75t_${tag}
    }
    return ""
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

# Replace every plain flop by its scan twin, keeping its name and nets
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} { continue }
        set master [$db findMaster $twin]
        set name [$inst getName]
        set scan [odb::dbInst_create $block $master ${name}__scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan twins"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one band of flops in a serpentine from north to south, starting at
# the end of the north row nearer to x_start
proc serpentine {flops bin x_start} {
    set rows [dict create]
    foreach inst $flops {
        lassign [inst_center $inst] x y
        dict lappend rows [expr {$y / $bin}] [list $x $inst]
    }
    set order {}
    set north [lsort -integer -index 0 [dict get $rows [lindex [lsort -integer -decreasing [dict keys $rows]] 0]]]
    set west_x [lindex $north 0 0]
    set east_x [lindex $north end 0]
    set eastward [expr {abs($x_start - $west_x) <= abs($x_start - $east_x)}]
    foreach key [lsort -integer -decreasing [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Move a synchronizer's first stage away from either end of a chain
proc keep_ends_free {order patterns} {
    set length [llength $order]
    foreach end [list 0 [expr {$length - 1}]] {
        if {![matches_any [[lindex $order $end] getName] $patterns]} { continue }
        set step [expr {$end == 0 ? 1 : -1}]
        for {set k [expr {$end + $step}]} {$k >= 0 && $k < $length} {incr k $step} {
            if {![matches_any [[lindex $order $k] getName] $patterns]} {
                set held [lindex $order $end]
                lset order $end [lindex $order $k]
                lset order $k $held
                break
            }
        }
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__$pin]
        $iterm connect $net
    }
    return $net
}

# Free a scan output port from the constant that the RTL ties it to
proc free_output_port {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {$loads == 0} {
            set inputs {}
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
            }
            odb::dbInst_destroy $driver
            foreach input $inputs { remove_dangling_tie $input }
        }
    }
}

proc remove_dangling_tie {net} {
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}

# Stitch the scan flops into chains by location, one vertical band each
proc stitch_scan_chains {count input_port output_port buffer sync_patterns record} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        lappend flops [list [lindex [inst_center $inst] 0] $inst]
    }
    set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
    set total [llength $flops]
    if {$total < $count} { error "scan: $total flops for $count chains" }
    set bin [ord::microns_to_dbu 5.4]
    set out [open $record w]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        # Start the chain next to its input pin, to keep that wire short
        set pin_box [[lindex [[$block findBTerm "$input_port\[$chain\]"] getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set order [serpentine [lrange $flops $first $last] $bin $pin_x]
        set order [keep_ends_free $order $sync_patterns]

        # Feed the first stage from the chain's input port
        set net [port_net "$input_port\[$chain\]"]
        [[lindex $order 0] findITerm SI] connect $net

        # Join each stage to the next
        for {set k 1} {$k < [llength $order]} {incr k} {
            set net [output_net [lindex $order [expr {$k - 1}]] QN]
            [[lindex $order $k] findITerm SI] connect $net
        }

        # Drive the chain's output port through a buffer beside the last stage
        set tail [lindex $order end]
        set port [port_net "$output_port\[$chain\]"]
        if {[llength [$port getBTerms]] > 1} {
            # The ports share one constant net: give this one a net of its own
            set bterm [$block findBTerm "$output_port\[$chain\]"]
            $bterm disconnect
            set port [odb::dbNet_create $block ${output_port}_$chain]
            $bterm connect $port
        } else {
            free_output_port $port
        }
        set cell [odb::dbInst_create $block [$db findMaster $buffer] scan_out_buffer_$chain]
        [$cell findITerm A] connect [output_net $tail QN]
        [$cell findITerm Y] connect $port
        lassign [inst_center $tail] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED

        puts $out "chain $chain [llength $order] $input_port\[$chain\] $output_port\[$chain\]"
        foreach inst $order { puts $out "  [$inst getName]" }
        puts "scan: chain $chain has [llength $order] flops"
    }
    close $out
}
