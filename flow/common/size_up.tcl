# Driver sizing for slow nets

# Size each listed net's driver up two steps within its family
# A buffer, inverter or scan flop takes a stronger size of its own kind; other
# logic cells get a buffer beside them, and the rest keep their size and are
# listed. The listing has one pin a line with its
# slew and its driver, as scripts/slow_pins.tcl writes it. Returns the nets of
# the resized cells.
proc size_up_slow_drivers {listing_path} {
    set block [ord::get_db_block]
    set drivers [dict create]
    set listing [open $listing_path]
    foreach line [split [string trim [read $listing]] "\n"] {
        if {$line eq ""} { continue }
        lassign $line pin slew driver
        if {$driver eq ""} { error "fix: no driver for $pin" }
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} { error "fix: no instance $driver from the list" }
        if {![$inst isDoNotTouch]} { dict set drivers $driver $slew }
        puts "fix: $pin at $slew ps, driven by $driver"
    }
    close $listing

    set families {
        {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
        {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
    }
    set resized 0
    set buffered 0
    set touched [dict create]
    dict for {name slew} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master - base tag
        set family {}
        foreach candidate $families {
            if {$base in $candidate} { set family $candidate }
        }
        set at [lsearch -exact $family $base]
        if {$at < 0 && ![[$inst getMaster] isSequential]} {
            # Buffer a cell that has no stronger size beside its output
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
            }
            if {$output eq ""} { error "fix: $name has no driven output" }
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$tag -net [get_nets [[$output getNet] getName]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slow_buffer]
            incr buffered
            puts "fix: $name ($master) buffered by [get_full_name $buffer]"
            foreach iterm [concat [$inst getITerms] [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms]] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
            }
            continue
        }
        if {$at < 0 || $at == [llength $family] - 1} {
            puts "fix: $name ($master) left as it is"
            continue
        }
        set bigger [lindex $family [expr {min($at + 2, [llength $family] - 1)}]]_ASAP7_75t_$tag
        if {[[ord::get_db] findMaster $bigger] eq "NULL"} {
            puts "fix: $name ($master) has no $bigger"
            continue
        }
        replace_cell $name $bigger
        incr resized
        puts "fix: $name $master to $bigger"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "fix: $resized of [dict size $drivers] drivers sized up, $buffered buffered"
    return $touched
}
