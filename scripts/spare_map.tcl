source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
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
    dict lappend clusters $cluster [list [$inst getName] [$master getName] $x $y]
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

# map
set map [open $::env(REPORTS)/spare_map.txt w]
puts $map [format "spare cells      %d in %d clusters" [expr {[llength [join [dict values $clusters]]]}] [dict size $clusters]]
puts $map [format "spare area       %.1f um2 of %.1f um2, %.2f%%" $spare_area $cell_area [expr {100 * $share}]]
puts $map [format "farthest point   %s, %.1f um from a spare flop" $worst_point $worst]
puts $map ""
puts $map "cell master x_um y_um"
foreach cluster [lsort -integer [dict keys $clusters]] {
    foreach cell [lsort -index 0 [dict get $clusters $cluster]] {
        lassign $cell name master x y
        puts $map [format "%s %s %.3f %.3f" $name $master $x $y]
    }
}
close $map

puts [format "spares: %.2f%% of cell area (target %.0f%%), farthest point %s %.1f um from a spare flop (at most %.0f um)" \
    [expr {100 * $share}] [expr {100 * $spare_share}] $worst_point $worst $spare_reach]
if {$share < $spare_share || $worst > $spare_reach} {
    error "spares: share or reach missed"
}
