# Trace with one changed cycle

lassign $argv source target
set port lane_rsp_data

set in [open $source r]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in

# Take the middle one of the clk lines in which the port changes
set candidates [lsearch -all -regexp $lines "^c \[0-9\]+ .*\\m$port="]
if {[llength $candidates] == 0} {
  puts stderr "corrupt_trace: $source has no clk line that changes $port"
  exit 1
}
set index [lindex $candidates [expr {[llength $candidates] / 2}]]
set fields [split [lindex $lines $index] " "]
set cycle [lindex $fields 1]
set field [lsearch -glob $fields "$port=*"]
set value [string range [lindex $fields $field] [string length "$port="] end]

# Change the value's first digit to another hexadecimal digit
set digits 0123456789abcdef
set position [string first [string tolower [string index $value 0]] $digits]
set changed "[string index $digits [expr {($position + 1) % 16}]][string range $value 1 end]"
lset fields $field "$port=$changed"
lset lines $index [join $fields " "]

set out [open $target w]
puts $out [join $lines "\n"]
close $out
puts "changed clk cycle $cycle, port $port: $value to $changed"
puts "expect first difference at clk cycle $cycle, port $port: expected $changed, seen $value"
