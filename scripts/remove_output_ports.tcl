#!/usr/bin/env tclsh
# usage: tclsh scripts/remove_output_ports.tcl IN.v OUT.v TOP PORT...
# the ports become plain wires of the top module, so that their drivers stay in the netlist

lassign $argv source target top
set ports [lrange $argv 3 end]
if {[llength $ports] == 0} {
    puts stderr "usage: tclsh scripts/remove_output_ports.tcl IN.v OUT.v TOP PORT..."
    exit 2
}

proc port_of {word} {
    regsub {^\\} [string trim $word] "" word
    regsub {\[\d+\]$} $word "" word
    return $word
}

set file [open $source]
set text [read $file]
close $file

set start [string first "module $top\(" $text]
if {$start < 0} {
    set start [string first "module $top " $text]
}
if {$start < 0} {
    puts stderr "remove_output_ports: no module $top in $source"
    exit 1
}
set open [string first "(" $text $start]
set close [string first ");" $text $open]
set end [string first "endmodule" $text $close]

# port list
set kept {}
set removed 0
foreach word [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
    if {[port_of $word] in $ports} {
        incr removed
    } else {
        lappend kept [string trim $word]
    }
}
if {$removed == 0} {
    puts stderr "remove_output_ports: $top has none of the ports $ports"
    exit 1
}

# declarations
set body {}
set declared {}
foreach line [split [string range $text [expr {$close + 2}] [expr {$end - 1}]] \n] {
    if {[regexp {^\s*wire\s+(\[[^\]]*\]\s*)?(\S+)\s*;} $line -> range name]} {
        lappend declared [port_of $name]
    }
}
foreach line [split [string range $text [expr {$close + 2}] [expr {$end - 1}]] \n] {
    if {[regexp {^(\s*)output\s+(\[[^\]]*\]\s*)?(\S+)\s*;} $line -> indent range name] && [port_of $name] in $ports} {
        if {[port_of $name] in $declared} continue
        set line "${indent}wire $range$name;"
    }
    lappend body $line
}

set file [open $target w]
puts -nonewline $file [string range $text 0 $open]
puts -nonewline $file [join $kept ", "]
puts -nonewline $file ");"
puts -nonewline $file [join $body \n]
puts -nonewline $file [string range $text $end end]
close $file
