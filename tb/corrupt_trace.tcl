# Trace with one changed cycle

lassign $argv source target kind
if {$kind eq ""} { set kind handshake }

set in [open $source r]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in

# Value of a port in a line, or "" where the line leaves it unchanged
proc value_in {fields port} {
    set field [lsearch -glob $fields "$port=*"]
    if {$field < 0} { return "" }
    string range [lindex $fields $field] [string length "$port="] end
}

# Pick the line: the middle clk line that changes the handshake, or for a
# payload the middle clk line that changes lane 0's response data while that
# lane's valid is high
set valid ""
set data ""
set candidates {}
set index 0
foreach line $lines {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "c"} {
        set new_valid [value_in $fields lane_rsp_valid]
        set new_data [value_in $fields lane_rsp_data]
        if {$new_valid ne ""} { set valid $new_valid }
        if {$kind eq "handshake" && $new_valid ne ""} { lappend candidates $index }
        if {$kind eq "payload" && $new_data ne "" && $data ne ""
                && [string index $new_data end] ne [string index $data end]
                && [scan [string index $valid end] %x] % 2 == 1} {
            lappend candidates $index
        }
        if {$new_data ne ""} { set data $new_data }
    }
    incr index
}
if {[llength $candidates] == 0} {
    puts stderr "corrupt_trace: $source has no clk line to change for a $kind"
    exit 1
}
set index [lindex $candidates [expr {[llength $candidates] / 2}]]
set fields [split [lindex $lines $index] " "]
set cycle [lindex $fields 1]
set port [expr {$kind eq "handshake" ? "lane_rsp_valid" : "lane_rsp_data"}]
set field [lsearch -glob $fields "$port=*"]
set value [value_in $fields $port]

# Change the first digit of a handshake, or the last digit (lane 0) of a payload
set digits 0123456789abcdef
set at [expr {$kind eq "handshake" ? 0 : [string length $value] - 1}]
set position [string first [string tolower [string index $value $at]] $digits]
set changed [string replace $value $at $at [string index $digits [expr {($position + 1) % 16}]]]
lset fields $field "$port=$changed"
lset lines $index [join $fields " "]

set out [open $target w]
puts $out [join $lines "\n"]
close $out
puts "changed clk cycle $cycle, port $port: $value to $changed"
puts "expect first difference at clk cycle $cycle, port $port: expected $changed, seen $value"
