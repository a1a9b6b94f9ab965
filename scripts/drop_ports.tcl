# Netlist copy without some output ports
#
#   tclsh scripts/drop_ports.tcl IN.v OUT.v PORT...
# The ports become inner wires, so that an equivalence check can leave out the
# scan outputs, which the RTL ties low and the layout drives from its chains.

lassign $argv input output
set ports [lrange $argv 2 end]

set file [open $input]
set text [read $file]
close $file

foreach port $ports {
    # Take the port out of the module header
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set fixed [regsub -all "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1}]
    set fixed [regsub "(,)\\s*$port\\s*\\)" $fixed ")"]
    if {$fixed eq $header} { error "drop_ports: $port is not in the module header" }
    set text [string replace $text 0 $header_end $fixed]

    # Declare it as a wire
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} { error "drop_ports: no single output declaration of $port" }
    puts "drop_ports: $port is a wire in $output"
}

set file [open $output w]
puts -nonewline $file $text
close $file
