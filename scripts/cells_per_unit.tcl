#!/usr/bin/env tclsh
# usage: tclsh scripts/cells_per_unit.tcl NETLIST [TOP]

lassign $argv netlist top
if {$netlist eq ""} {
    puts stderr "usage: tclsh scripts/cells_per_unit.tcl NETLIST \[TOP\]"
    exit 2
}
if {$top eq ""} {
    set top carnelian_mot
}

# instances of each module
set keywords {module input output inout wire reg assign supply0 supply1 tri}
set file [open $netlist]
set module ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
        set module $name
        set instances($module) {}
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        set module ""
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $line -> type name]} {
        if {$type in $keywords} continue
        lappend instances($module) [list $type [string trimleft $name \\]]
    }
}
close $file
if {![info exists instances($top)]} {
    puts stderr "cells_per_unit: no module $top in $netlist"
    exit 1
}

# leaf cells and flops below a module
proc count {module} {
    global instances totals
    if {[info exists totals($module)]} {
        return $totals($module)
    }
    set cells 0
    set flops 0
    foreach instance $instances($module) {
        lassign $instance type name
        if {[info exists instances($type)]} {
            lassign [count $type] below below_flops
            incr cells $below
            incr flops $below_flops
        } else {
            incr cells
            if {[regexp {^(DFF|SDF)} $type]} {
                incr flops
            }
        }
    }
    set totals($module) [list $cells $flops]
    return $totals($module)
}

# units are the top's module instances; a flat netlist groups its cells by the first part of their names
set rows {}
foreach instance $instances($top) {
    lassign $instance type name
    if {[info exists instances($type)]} {
        set unit $name
        lassign [count $type] cells flops
    } else {
        set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
        set cells 1
        set flops [regexp {^(DFF|SDF)} $type]
        set type ""
    }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_flops($unit) 0
        set unit_module($unit) $type
        lappend rows $unit
    }
    incr unit_cells($unit) $cells
    incr unit_flops($unit) $flops
}

set total 0
set total_flops 0
puts [format "%-18s %-26s %8s %8s" unit module cells flops]
foreach unit [lsort -command {apply {{a b} {
    global unit_cells
    expr {$unit_cells($b) - $unit_cells($a)}
}}} $rows] {
    puts [format "%-18s %-26s %8d %8d" $unit $unit_module($unit) $unit_cells($unit) $unit_flops($unit)]
    incr total $unit_cells($unit)
    incr total_flops $unit_flops($unit)
}
puts [format "%-18s %-26s %8d %8d" total "" $total $total_flops]
