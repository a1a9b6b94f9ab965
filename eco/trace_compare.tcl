# Port traces of revision A and B

lassign $argv path_a path_b

# Read a trace: clk port names, then one value list per clk cycle and the AHB read data in order
proc read_trace {path} {
  set in [open $path r]
  set text [read $in]
  close $in
  set ports {}
  set values {}
  set cycles {}
  set states {}
  set ahb_data {}
  set last_cycle -1
  foreach line [split $text "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      ports {
        if {[lindex $fields 1] eq "clk"} {
          foreach port [lrange $fields 2 end] {
            lappend ports [lindex [split $port :] 0]
            lappend values ""
          }
        }
      }
      c {
        set cycle [lindex $fields 1]
        # Repeat the last state over the cycles without a line
        for {set n [expr {$last_cycle + 1}]} {$last_cycle >= 0 && $n < $cycle} {incr n} {
          lappend cycles $n
          lappend states $values
        }
        foreach field [lrange $fields 2 end] {
          set equals [string first = $field]
          set index [lsearch -exact $ports [string range $field 0 [expr {$equals - 1}]]]
          lset values $index [string range $field [expr {$equals + 1}] end]
        }
        lappend cycles $cycle
        lappend states $values
        set last_cycle $cycle
      }
      h {
        foreach field [lrange $fields 2 end] {
          if {[string match ahb_hrdata=* $field] && ![string match *x* $field]} {
            lappend ahb_data [string range $field 11 end]
          }
        }
      }
    }
  }
  return [list $ports $cycles $states $ahb_data]
}

# Blank the payloads that their valid bits leave free
proc mask {ports state} {
  set value [dict create]
  foreach port $ports field $state {
    dict set value $port $field
  }
  foreach axi {axi0 axi1} {
    if {[dict get $value ${axi}_rvalid] eq "0"} {
      foreach port {rdata rid rresp rlast} {
        dict set value ${axi}_$port -
      }
    }
    if {[dict get $value ${axi}_arvalid] eq "0"} {
      dict set value ${axi}_araddr -
      dict set value ${axi}_arid -
    }
  }
  foreach {valid data} {lane_req_valid lane_req_data lane_rsp_valid lane_rsp_data} {
    set bits [dict get $value $valid]
    set words [dict get $value $data]
    set kept ""
    for {set lane 7} {$lane >= 0} {incr lane -1} {
      set word [string range $words [expr {(7 - $lane) * 12}] [expr {(7 - $lane) * 12 + 11}]]
      if {[string is xdigit $bits] && ([scan $bits %x] >> $lane) & 1} {
        append kept $word
      } else {
        append kept ------------
      }
    }
    dict set value $data $kept
  }
  return [dict values $value]
}

proc field {ports state port} {
  return [lindex $state [lsearch -exact $ports $port]]
}

# Measured window: the first run of 64 or more cycles with every lane valid, and 20 cycles of answers after it
proc window {ports cycles states} {
  set start -1
  set length 0
  for {set n 0} {$n < [llength $states]} {incr n} {
    if {[field $ports [lindex $states $n] lane_req_valid] eq "ff"} {
      if {$start < 0} {
        set start $n
      }
      incr length
    } else {
      if {$length >= 64} {
        return [list $start [expr {$length + 20}]]
      }
      set start -1
      set length 0
    }
  }
  return [list -1 0]
}

# Cycle and resume level of each response, by lane and walk tag
proc answers {ports cycles states} {
  set result [dict create]
  foreach cycle $cycles state $states {
    set valid [field $ports $state lane_rsp_valid]
    set ready [field $ports $state lane_rsp_ready]
    if {![string is xdigit $valid] || ![string is xdigit $ready]} {
      continue
    }
    set data [field $ports $state lane_rsp_data]
    for {set lane 0} {$lane < 8} {incr lane} {
      if {(([scan $valid %x] & [scan $ready %x]) >> $lane) & 1} {
        set word [string range $data [expr {(7 - $lane) * 12}] [expr {(7 - $lane) * 12 + 11}]]
        set value [scan $word %llx]
        dict set result "$lane [expr {$value >> 37}]" [list $cycle [expr {($value >> 32) & 7}]]
      }
    }
  }
  return $result
}

# DRAM latency of each read, from its AR handshake to its R handshake, by line address
proc latencies {ports cycles states} {
  set result [dict create]
  set issued [dict create]
  foreach cycle $cycles state $states {
    foreach axi {axi0 axi1} {
      if {[field $ports $state ${axi}_arvalid] eq "1" && [field $ports $state ${axi}_arready] eq "1"} {
        dict set issued $axi[field $ports $state ${axi}_arid] [list [field $ports $state ${axi}_araddr] $cycle]
      }
      set id $axi[field $ports $state ${axi}_rid]
      if {[field $ports $state ${axi}_rvalid] eq "1" && [field $ports $state ${axi}_rready] eq "1" && [dict exists $issued $id]} {
        lassign [dict get $issued $id] address start
        dict lappend result $address [expr {$cycle - $start}]
        dict unset issued $id
      }
    }
  }
  return $result
}

# First R handshake on either port
proc first_beat {ports cycles states} {
  foreach cycle $cycles state $states {
    foreach axi {axi0 axi1} {
      if {[field $ports $state ${axi}_rvalid] eq "1" && [field $ports $state ${axi}_rready] eq "1"} {
        return $cycle
      }
    }
  }
  return -1
}

lassign [read_trace $path_a] ports cycles_a states_a ahb_a
lassign [read_trace $path_b] ports_b cycles_b states_b ahb_b
if {$ports ne $ports_b || [llength $states_a] == 0 || [llength $states_b] == 0} {
  puts "FAIL trace_compare: the traces have different ports, or one has no clk cycle"
  exit 1
}
set failed 0
puts "trace_compare: A $path_a, clk cycles [lindex $cycles_a 0] to [lindex $cycles_a end]"
puts "trace_compare: B $path_b, clk cycles [lindex $cycles_b 0] to [lindex $cycles_b end]"

# Mask every cycle once
set masked_a {}
foreach state $states_a {
  lappend masked_a [mask $ports $state]
}
set masked_b {}
foreach state $states_b {
  lappend masked_b [mask $ports $state]
}

# Cycle for cycle from the start, up to the window of A
lassign [window $ports $cycles_a $states_a] window_a length_a
lassign [window $ports $cycles_b $states_b] window_b length_b
set first -1
set differ 0
for {set n 0} {$n < $window_a && $n < [llength $masked_b]} {incr n} {
  if {[lindex $masked_a $n] ne [lindex $masked_b $n]} {
    incr differ
    if {$first < 0} {
      set first $n
    }
  }
}
set beat [first_beat $ports $cycles_a $states_a]
if {$first < 0} {
  puts "warm-up: every cycle matches up to the window"
} else {
  set ports_differ {}
  foreach port $ports value_a [lindex $masked_a $first] value_b [lindex $masked_b $first] {
    if {$value_a ne $value_b} {
      lappend ports_differ "$port (A $value_a, B $value_b)"
    }
  }
  puts "warm-up: first difference at clk cycle [lindex $cycles_a $first]: [join $ports_differ {, }]"
  puts "warm-up: the first R handshake is at clk cycle $beat, [expr {[lindex $cycles_a $first] - $beat}] cycles before the first difference"
  puts "warm-up: $differ of $window_a cycles before the window differ"
}

# Response times of the walks that both traces answer
set answers_a [answers $ports $cycles_a $states_a]
set answers_b [answers $ports $cycles_b $states_b]
set shifts [dict create]
set warm_shifts [dict create]
set resumes {}
dict for {walk answer_a} $answers_a {
  lassign $answer_a cycle resume
  if {[dict exists $answers_b $walk]} {
    lassign [dict get $answers_b $walk] cycle_b resume_b
    set shift [expr {$cycle_b - $cycle}]
    if {$resume != $resume_b} {
      lappend resumes "lane [lindex $walk 0] tag [lindex $walk 1] at $resume in A and $resume_b in B"
    }
    if {$cycle < [lindex $cycles_a $window_a]} {
      dict incr warm_shifts $shift
    } else {
      dict incr shifts $shift
    }
  }
}
puts "answers before the window, B minus A in cycles: [lsort -integer -stride 2 $warm_shifts]"
puts "answers in and after the window, B minus A in cycles: [lsort -integer -stride 2 $shifts]"
puts "answers that resumed at another level: [llength $resumes] ([join $resumes {, }])"
if {[dict size $answers_a] != [dict size $answers_b]} {
  puts "FAIL answers: A has [dict size $answers_a] and B [dict size $answers_b]"
  set failed 1
}

# Reads of each line and the latencies that the DRAM model gave them
set reads_a [latencies $ports $cycles_a $states_a]
set reads_b [latencies $ports $cycles_b $states_b]
set count_a 0
set count_b 0
set other 0
dict for {address list} $reads_a {
  incr count_a [llength $list]
  if {![dict exists $reads_b $address] || [lsort -integer [dict get $reads_b $address]] ne [lsort -integer $list]} {
    incr other
  }
}
dict for {address list} $reads_b {
  incr count_b [llength $list]
}
puts "reads: A [dict size $reads_a] lines in $count_a reads, B [dict size $reads_b] lines in $count_b reads; $other lines of A got other latencies or counts in B"

# The measured window, aligned at its first cycle
if {$window_a < 0 || $window_b < 0 || $length_a != $length_b} {
  puts "FAIL window: A at cycle index $window_a for $length_a cycles, B at $window_b for $length_b"
  exit 1
}
set differ 0
for {set n 0} {$n < $length_a} {incr n} {
  if {[lindex $masked_a [expr {$window_a + $n}]] ne [lindex $masked_b [expr {$window_b + $n}]]} {
    if {$differ < 5} {
      puts "window: clk cycle [lindex $cycles_a [expr {$window_a + $n}]] of A and [lindex $cycles_b [expr {$window_b + $n}]] of B differ"
    }
    incr differ
  }
}
set shift [expr {[lindex $cycles_b $window_b] - [lindex $cycles_a $window_a]}]
if {$differ == 0} {
  puts "window: $length_a cycles from clk cycle [lindex $cycles_a $window_a] of A match B from [lindex $cycles_b $window_b] (a shift of $shift cycles)"
} else {
  puts "FAIL window: $differ of $length_a cycles differ (a shift of $shift cycles)"
  set failed 1
}

# AHB read data in order; the counters read at the window's start include the warm-up, which may differ
set differ {}
foreach value_a $ahb_a value_b $ahb_b {
  if {$value_a ne $value_b} {
    lappend differ "$value_a/$value_b"
  }
}
puts "ahb: [llength $ahb_a] read data values in A, [llength $ahb_b] in B, differing (A/B): [join $differ { }]"
if {[llength $ahb_a] != [llength $ahb_b]} {
  puts "FAIL ahb: the two runs read a different number of values"
  set failed 1
}
exit $failed
