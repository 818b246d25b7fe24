proc check_constraints {} {
    tee -variable report {check_setup -unconstrained_endpoints -verbose}
    if {[regexp {There (are|is) (\d+) unconstrained endpoint} $report -> verb count]} {
        puts $report
        error "constraints: $count unconstrained endpoints"
    }
}

proc check_macros {} {
    set boxes {}
    set core [$::block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set plan [dict create]
    foreach {unit column row orientation} $::macro_plan {
        dict set plan $unit $orientation
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set unit [lindex [split $name /.] 0]
        if {![dict exists $plan $unit] || [$inst getOrient] ne [dict get $plan $unit]} {
            error "macros: $name is [$inst getOrient], not as planned"
        }
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name is not placed inside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros: $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [llength $boxes] placed as planned"
}

proc check_supplies {{stage placed}} {
    global_connect
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins are not connected"
    }
    # before legalization the cells are off the rails, so only the grid itself is checked
    foreach net {VDD VSS} {
        if {$stage eq "placed"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}
