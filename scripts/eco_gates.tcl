#!/usr/bin/env tclsh
# usage: tclsh scripts/eco_gates.tcl LIMIT ECO_LOG BASE.v REVISED.v LEF...
# counts the cells that each change of a metal-only revision takes, from the two routed netlists, and
# checks them against the ECO's log

lassign $argv limit eco_log base_file revised_file
set lef_files [lrange $argv 4 end]
if {$revised_file eq "" || [llength $lef_files] == 0} {
    puts stderr "usage: tclsh scripts/eco_gates.tcl LIMIT ECO_LOG BASE.v REVISED.v LEF..."
    exit 2
}

# pin directions, and the masters with a clock pin
set direction [dict create]
set clocked [dict create]
foreach lef $lef_files {
    set handle [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$macro ne "" && $pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> way]} {
            dict set direction $macro $pin [string tolower $way]
        }
        if {$macro ne "" && $pin ne "" && [regexp {^\s*USE\s+CLOCK} $line]} {
            dict set clocked $macro 1
        }
    }
    close $handle
}

# cells of a flat netlist: name -> {master {pin net ...}}
proc read_cells {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cells [dict create]
    set keywords {module endmodule input output inout wire assign reg supply0 supply1 tri}
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        if {$master in $keywords} {
            continue
        }
        set pins [dict create]
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            if {$net ne ""} {
                dict set pins $pin $net
            }
        }
        dict set cells [string trimleft $name \\] [list $master $pins]
    }
    return $cells
}

set base [read_cells $base_file]
set revised [read_cells $revised_file]
set faults {}

proc is_output {master pin} {
    global direction
    if {![dict exists $direction $master $pin]} {
        error "eco gates: no direction for $master/$pin in the LEF"
    }
    return [expr {[dict get $direction $master $pin] eq "output"}]
}

proc is_sequential {master} {
    return [dict exists $::clocked $master]
}

# nets driven by tie cells in the base
set tie_nets [dict create]
dict for {name cell} $base {
    lassign $cell master pins
    if {[string match TIE* $master]} {
        dict for {pin net} $pins {
            dict set tie_nets $net $name
        }
    }
}

# cells added, removed or resized
set changed {}
dict for {name cell} $revised {
    if {![dict exists $base $name]} {
        lappend faults "$name ([lindex $cell 0]) added"
    } elseif {[lindex [dict get $base $name] 0] ne [lindex $cell 0]} {
        lappend faults "$name resized from [lindex [dict get $base $name] 0] to [lindex $cell 0]"
    } elseif {[lindex [dict get $base $name] 1] ne [lindex $cell 1]} {
        lappend changed $name
    }
}
dict for {name cell} $base {
    if {![dict exists $revised $name]} {
        lappend faults "$name ([lindex $cell 0]) removed"
    }
}

# rewired cells
# a spare is taken when it was free in the base (a gate with every input and a flop with D on its
# cluster's tie net, a gate with no load); any other cell may change only where the base held an input
# on a tie net, and a tie cell may drive other loads
set spares {}
foreach name $changed {
    lassign [dict get $base $name] master base_pins
    set revised_pins [lindex [dict get $revised $name] 1]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        if {[string match TIE* $master]} {
            lappend faults "spare tie $name rewired"
            continue
        }
        dict for {pin net} $base_pins {
            if {[is_output $master $pin]} {
                if {![is_sequential $master]} {
                    lappend faults "spare $name was not free in the base: $pin drives $net"
                }
            } elseif {(![is_sequential $master] || $pin eq "D") && $net ne "spare_${cluster}_low"} {
                lappend faults "spare $name was not free in the base: $pin on $net"
            }
        }
        lappend spares $name
        continue
    }
    foreach pin [lsort -unique [concat [dict keys $base_pins] [dict keys $revised_pins]]] {
        set before [expr {[dict exists $base_pins $pin] ? [dict get $base_pins $pin] : ""}]
        set after [expr {[dict exists $revised_pins $pin] ? [dict get $revised_pins $pin] : ""}]
        if {$before eq $after} {
            continue
        }
        if {[string match TIE* $master]} {
            continue
        }
        if {![is_output $master $pin] && [dict exists $tie_nets $before]} {
            continue
        }
        lappend faults "base cell $name ($master) rewired: $pin from '$before' to '$after'"
    }
}

# the changes of the log
set change_of [dict create]
set handle [open $eco_log]
foreach line [split [read $handle] \n] {
    if {[regexp {^(change\d+) +\S+ +\S+ +(spare_\S+) +cluster} $line -> change name]} {
        dict set change_of $name $change
    }
}
close $handle
if {[dict size $change_of] == 0} {
    lappend faults "no spare in $eco_log"
}

# spares joined by the nets that they drive form the logic of one change
set driver_of [dict create]
foreach name $spares {
    lassign [dict get $revised $name] master pins
    dict for {pin net} $pins {
        if {[is_output $master $pin]} {
            dict set driver_of $net $name
        }
    }
}
set group [dict create]
foreach name $spares {
    dict set group $name $name
}
proc root {name} {
    global group
    while {[dict get $group $name] ne $name} {
        set name [dict get $group $name]
    }
    return $name
}
foreach name $spares {
    lassign [dict get $revised $name] master pins
    dict for {pin net} $pins {
        if {![is_output $master $pin] && [dict exists $driver_of $net]} {
            dict set group [root $name] [root [dict get $driver_of $net]]
        }
    }
}

set members [dict create]
foreach name $spares {
    if {![dict exists $change_of $name]} {
        lappend faults "spare $name is used but not in the log"
        continue
    }
    dict lappend members [root $name] $name
}
dict for {name change} $change_of {
    if {$name ni $spares} {
        lappend faults "spare $name of $change in the log is not used in the netlist"
    }
}
set changes [dict create]
dict for {root names} $members {
    set labels [lsort -unique [lmap name $names {dict get $change_of $name}]]
    if {[llength $labels] != 1} {
        lappend faults "one connected group holds spares of [join $labels { and }]"
    }
    foreach name $names {
        dict lappend changes [dict get $change_of $name] $name
    }
}

# counts
set figures {}
foreach change [lsort [dict keys $changes]] {
    set gates 0
    set flops 0
    set masters [dict create]
    set clusters {}
    foreach name [dict get $changes $change] {
        set master [lindex [dict get $revised $name] 0]
        regexp {^spare_(\d+)_} $name -> cluster
        lappend clusters $cluster
        if {[is_sequential $master]} {
            incr flops
        } else {
            incr gates
            dict incr masters [regsub {_ASAP7.*$} $master {}]
        }
    }
    set mix [lmap {master count} [lsort -stride 2 $masters] {format "%s %d" $master $count}]
    set flop_words [expr {$flops == 1 ? "1 spare flop" : "$flops spare flops"}]
    puts [format "%s: %d gates (%s) and %s in clusters %s" $change $gates [join $mix {, }] $flop_words \
        [join [lsort -unique -integer $clusters] {, }]]
    lappend figures "$change $gates gates and $flop_words"
    if {$gates > $limit} {
        lappend faults "$change takes $gates gates, more than $limit"
    }
}

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    set more [expr {[llength $faults] > 1 ? ", and [expr {[llength $faults] - 1}] more" : ""}]
    puts "FAIL [lindex $faults 0]$more"
    exit 1
}
puts "PASS [join $figures {, }], all from spare cells, at most $limit gates a change"
