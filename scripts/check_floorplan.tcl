source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow trace.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
judge [expr {$used <= $utilization}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), at most %.0f%%" \
    [expr {100 * $used}] $cell_area $macro_area [expr {100 * $utilization}]]
judge [expr {abs($core_width / $core_height - $aspect) < 0.01}] \
    [format "core %.2f x %.2f um, %.3f:1 against %.3f:1" $core_width $core_height [expr {$core_width / $core_height}] $aspect]

# macros
set plan [dict create]
foreach {unit column row orientation} $macro_plan {
    dict set plan $unit [list $column $row $orientation]
}
judge [expr {[llength $macros] == [dict size $plan]}] "[llength $macros] macros, [dict size $plan] planned"
set halo_boxes {}
set lowest [dict create]
foreach inst $macros {
    set unit [lindex [split [$inst getName] /.] 0]
    if {![dict exists $plan $unit]} {
        judge 0 "macro [$inst getName] is in no plan entry"
        continue
    }
    lassign [dict get $plan $unit] column row orientation
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq $orientation}] "[$inst getName] [$inst getOrient], planned $orientation"
    judge [expr {[$inst getOrient] in {R0 MX MY R180}}] "[$inst getName] is not rotated"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] "[$inst getName] is fixed in place"
    foreach {kind name edge gap} $macro_edges {
        if {($kind eq "row" && $name ne $row) || ($kind eq "column" && $name ne $column)} {
            continue
        }
        set distance [microns [dict get [list \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
            west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]] $edge]]
        judge [expr {abs($distance - $gap) < 0.3}] \
            [format "%s stands %.2f um from the %s edge, planned %.2f um" [$inst getName] $distance $edge $gap]
    }
    lassign $macro_order axis names
    if {$axis eq "x"} {
        dict lappend lowest $column [microns [$box xMin]]
    } else {
        dict lappend lowest $row [microns [$box yMin]]
    }
    set halo [expr {int($macro_halo * $dbu)}]
    lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set order {}
lassign $macro_order axis names
foreach name $names {
    if {[dict exists $lowest $name]} {
        lappend order [tcl::mathfunc::min {*}[dict get $lowest $name]]
    } else {
        lappend order none
    }
}
judge [expr {"none" ni $order && $order eq [lsort -real $order]}] \
    "macro [expr {$axis eq "x" ? "columns run from west to east" : "rows run from south to north"}]: [join $names {, }]"

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] inside the halo of $name"
            }
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells inside the ${macro_halo} um macro halos"
set rows_inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halo_boxes {
        lassign $halo name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr rows_inside
        }
    }
}
judge [expr {$rows_inside == 0}] "$rows_inside rows inside the macro halos"

# taps
# every row piece needs a tap, and no site of it may lie farther from one than the kit allows
set kit_tap_reach 30.0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set far_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend taps $x
            }
        }
    }
    if {[llength $taps] == 0} {
        incr far_rows
        continue
    }
    set taps [lsort -integer $taps]
    set worst [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2)}]
    }
    if {[microns $worst] > $kit_tap_reach} {
        incr far_rows
    }
}
judge [expr {$far_rows == 0}] "$far_rows row pieces with a site over $kit_tap_reach um from a tap"

# pins
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set entry {}
    set best 0
    foreach {prefix edge layers} $pin_plan {
        if {[string match "${prefix}*" $name] && [string length $prefix] > $best} {
            set entry [list $edge $layers]
            set best [string length $prefix]
        }
    }
    if {$entry eq ""} {
        judge 0 "port $name has no planned edge"
        continue
    }
    lassign $entry edge layers
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set at {}
            if {[$shape xMin] == [$die xMin]} {lappend at left}
            if {[$shape xMax] == [$die xMax]} {lappend at right}
            if {[$shape yMin] == [$die yMin]} {lappend at bottom}
            if {[$shape yMax] == [$die yMax]} {lappend at top}
            set key "$name on $edge [join $layers /]"
            if {$edge ni $at || $layer ni $layers} {
                dict set sides $key "[join $at /] $layer"
            } elseif {![dict exists $sides $key]} {
                dict set sides $key ""
            }
        }
    }
}
set misplaced 0
dict for {key found} $sides {
    if {$found ne ""} {
        incr misplaced
        puts "      port [lindex $key 0] is on $found"
    }
}
judge [expr {$misplaced == 0 && [dict size $sides] > 0}] "[dict size $sides] ports on their planned edges and layers, $misplaced not"

# routing layers
judge [expr {[lindex [split $signal_layers -] 1] in {M1 M2 M3 M4 M5 M6 M7}}] "signal layers $signal_layers end at or below M7"
set power_top ""
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set layer [[$wire getTechLayer] getName]
                if {$power_top eq "" || [string range $layer 1 end] > [string range $power_top 1 end]} {
                    set power_top $layer
                }
            }
        }
    }
}
judge [expr {$power_top eq $supply_top_layer}] "supply grid reaches $power_top, planned $supply_top_layer"

# scan chains
# each chain is walked from its scan_in port along SI and QN, through any buffers, to its scan_out port
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[next_loads [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend loads $port
        }
    }
    return $loads
}

set chained [dict create]
set lengths [dict create]
set chain_faults 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set flops {}
    set ended ""
    while {$net ne "NULL" && $ended eq ""} {
        set loads [next_loads $net]
        set flop ""
        foreach load $loads {
            if {[string match *dbBTerm* $load] && [string match scan_out* [$load getName]]} {
                set ended [$load getName]
            } elseif {[string match *dbInst* $load]} {
                set flop $load
            }
        }
        if {$ended ne "" || $flop eq "" || [dict exists $chained [$flop getName]]} {
            break
        }
        dict set chained [$flop getName] $index
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set clocks {}
    foreach flop $flops {
        regexp {^SDF([HL])} [[$flop getMaster] getName] -> edge
        set clock "[clock_root [[$flop findITerm CLK] getNet]] $edge"
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    set ok [expr {$ended eq "scan_out\[$index\]" && [llength $clocks] == 1}]
    if {!$ok} {
        incr chain_faults
        puts "      chain $index: [llength $flops] flops, clocks {$clocks}, ends at {$ended}"
    } else {
        dict lappend lengths [lindex $clocks 0] [llength $flops]
        set last [lindex $flops end]
        foreach source [cone_flops [[$last findITerm D] getNet] 3] {
            set clock_pin [$source findITerm CLK]
            if {$clock_pin eq "NULL"} {
                continue
            }
            set source_clock [clock_root [$clock_pin getNet]]
            if {$source_clock ni [list "" [lindex $clocks 0 0]]} {
                incr chain_faults
                puts "      chain $index ends on [$last getName], which a $source_clock flop feeds"
                break
            }
        }
    }
}
judge [expr {$chain_faults == 0}] "$scan_chains chains from scan_in to scan_out, each of one clock, none ending on a crossing"
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    judge [expr {$spread <= 1}] "[llength $counts] chains of $clock, lengths [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
}
set unchained 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
        incr unchained
    }
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] && [regexp {^(DFF|DHL|DLL)} $master]
            && ![string match DFFASR* $master]} {
        incr plain
    }
}
judge [expr {$unchained == 0}] "$unchained scan flops off the chains"
judge [expr {$plain == 0}] "$plain flops without scan, apart from the asynchronous reset synchronizers"

puts "$failures failed"
if {$failures > 0} {
    error "floorplan check: $failures failed"
}
