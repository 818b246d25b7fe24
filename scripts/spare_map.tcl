source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# a spare flop is free while its D sits on its cluster's tie net, and a spare gate while every input does
# and its output drives nothing
proc spare_state {inst cluster} {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        return tie
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![$master isSequential] && [$iterm getNet] ne "NULL"} {
                return used
            }
        } elseif {[$iterm isInputSignal] && (![$master isSequential] || [[$iterm getMTerm] getName] eq "D")} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_low"} {
                return used
            }
        }
    }
    return free
}

# cells
set cell_area 0.0
set spare_area 0.0
set flops {}
set clusters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend clusters $cluster [list [$inst getName] [$master getName] $x $y [spare_state $inst $cluster]]
    if {[$master isSequential]} {
        lappend flops [list $x $y]
    }
}
set share [expr {$spare_area / $cell_area}]

# reach
# the distance from every point of a 1 um grid over the core, macros included, to the nearest spare flop
set core [$block getCoreArea]
set worst 0.0
set worst_point {}
for {set x [microns [$core xMin]]} {$x <= [microns [$core xMax]]} {set x [expr {$x + 1.0}]} {
    for {set y [microns [$core yMin]]} {$y <= [microns [$core yMax]]} {set y [expr {$y + 1.0}]} {
        set nearest 1e9
        foreach flop $flops {
            set d [expr {hypot($x - [lindex $flop 0], $y - [lindex $flop 1])}]
            if {$d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [format "(%.0f, %.0f)" $x $y]
        }
    }
}

# the change that took each used spare, from the ECO's log
set change_of [dict create]
if {[info exists ::env(ECO_LOG)] && $::env(ECO_LOG) ne ""} {
    set handle [open $::env(ECO_LOG)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(change\d+) +\S+ +\S+ +(spare_\S+) +cluster} $line -> change name]} {
            dict set change_of $name $change
        }
    }
    close $handle
}

# the base's state of each spare, from its own map, which must list the same spares in the same places
set base_of [dict create]
if {[info exists ::env(BASE_MAP)] && $::env(BASE_MAP) ne ""} {
    set handle [open $::env(BASE_MAP)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(spare_\S+) (\S+) \d+ (\S+) (\S+) (\S+)$} $line -> name master x y state]} {
            dict set base_of $name [list $master $x $y $state]
        }
    }
    close $handle
}

# map
set map_file $::env(REPORTS)/spare_map.txt
if {[info exists ::env(SPARE_MAP)]} {
    set map_file $::env(SPARE_MAP)
}
set rows {}
set uses [dict create]
set moved {}
foreach cluster [lsort -integer [dict keys $clusters]] {
    foreach cell [lsort -index 0 [dict get $clusters $cluster]] {
        lassign $cell name master x y state
        if {$state eq "used" && [dict exists $change_of $name]} {
            set state [dict get $change_of $name]
        }
        dict incr uses $state
        set row [format "%s %s %d %.3f %.3f" $name $master $cluster $x $y]
        if {[dict size $base_of] > 0} {
            if {![dict exists $base_of $name]} {
                lappend moved $name
                continue
            }
            lassign [dict get $base_of $name] base_master base_x base_y base_state
            if {$base_master ne $master || $base_x ne [format %.3f $x] || $base_y ne [format %.3f $y]} {
                lappend moved $name
            }
            append row " $base_state"
            dict unset base_of $name
        }
        lappend rows "$row $state"
    }
}
set moved [concat $moved [dict keys $base_of]]

set map [open $map_file w]
puts $map [format "spare cells      %d in %d clusters" [expr {[llength [join [dict values $clusters]]]}] [dict size $clusters]]
puts $map [format "spare area       %.1f um2 of %.1f um2, %.2f%%" $spare_area $cell_area [expr {100 * $share}]]
puts $map [format "farthest point   %s, %.1f um from a spare flop" $worst_point $worst]
set counts {}
foreach state [lsort [dict keys $uses]] {
    lappend counts "$state [dict get $uses $state]"
}
puts $map [format "cells by state   %s" [join $counts {, }]]
puts $map ""
if {[info exists ::env(BASE_MAP)] && $::env(BASE_MAP) ne ""} {
    puts $map "cell master cluster x_um y_um base revised"
} else {
    puts $map "cell master cluster x_um y_um state"
}
puts $map [join $rows \n]
close $map

if {[llength $moved] > 0} {
    error "spares: [llength $moved] spares differ from the base's map in master or place: [lrange $moved 0 9]"
}

puts [format "spares: %.2f%% of cell area (target %.0f%%), farthest point %s %.1f um from a spare flop (at most %.0f um)" \
    [expr {100 * $share}] [expr {100 * $spare_share}] $worst_point $worst $spare_reach]
if {$share < $spare_share || $worst > $spare_reach} {
    error "spares: share or reach missed"
}
