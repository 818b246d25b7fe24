# spare cells
# clusters stand on a 30 um grid and along both long sides of every macro column, and more are
# added where a point of the core is still too far from a spare flop; each holds two scan flops and
# sets of tied gates, and the kit has no 2:1 mux, so AO22 with the cluster's inverter stands in
set spare_flop SDFHx1_ASAP7_75t_L
set spare_gates {NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 XNOR2x1 AO22x1}
set spare_focus {u_solver/column_minimum* u_status_sync/word_reserved*}

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

proc master_area {name} {
    set m [master $name]
    return [expr {[$m getWidth] * [$m getHeight] / double($::dbu * $::dbu)}]
}

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# macro keep-outs and columns
set keepouts {}
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    set key [format %.1f $x0]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] cx0 cy0 cx1 cy1
        dict set columns $key [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] \
            [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
    } else {
        dict set columns $key [list $x0 $y0 $x1 $y1]
    }
}

# a region keeps its own cells, so a cluster sited in one would be pushed out of it by legalization
if {[info exists spares_avoid_regions]} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keepouts [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
        }
    }
}

proc blocked {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return [expr {$x < $::core_x0 || $x > $::core_x1 || $y < $::core_y0 || $y > $::core_y1}]
}

# cluster sites
set sites {}
dict for {key box} $columns {
    lassign $box x0 y0 x1 y1
    set steps [expr {int(ceil(($y1 - $y0) / $spare_side_step))}]
    foreach x [list [expr {$x0 - $macro_halo - 1.0}] [expr {$x1 + $macro_halo + 1.0}]] {
        for {set k 0} {$k <= $steps} {incr k} {
            set y [expr {min(max($y0 + ($y1 - $y0) * $k / $steps, $core_y0 + 1.0), $core_y1 - 1.0)}]
            if {![blocked $x $y]} {
                lappend sites [list $x $y]
            }
        }
    }
}
set across [expr {int(ceil(($core_x1 - $core_x0) / $spare_grid))}]
set up [expr {int(ceil(($core_y1 - $core_y0) / $spare_grid))}]
for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $up} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $across}]
        set y [expr {$core_y0 + ($j + 0.5) * ($core_y1 - $core_y0) / $up}]
        if {[blocked $x $y]} {
            continue
        }
        set near 0
        foreach site $sites {
            if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) < $spare_grid / 3} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend sites [list $x $y]
        }
    }
}

# reach
# the farthest point of a 1 um grid over the core, macros included, gets a cluster of its own at the
# nearest free place until every point is within the reach less 2 um for legalization
proc farthest {sites} {
    set worst 0.0
    set worst_point {}
    for {set x $::core_x0} {$x <= $::core_x1} {set x [expr {$x + 1.0}]} {
        for {set y $::core_y0} {$y <= $::core_y1} {set y [expr {$y + 1.0}]} {
            set nearest 1e9
            foreach site $sites {
                set d [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
                if {$d < $nearest} {
                    set nearest $d
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
    }
    return [list $worst {*}$worst_point]
}
set last_point {}
while 1 {
    lassign [farthest $sites] worst x y
    if {$worst <= $spare_reach - 2.0} {
        break
    }
    # a point that stays the farthest after a cluster was added for it has no free place near enough
    if {[list $x $y] eq $last_point} {
        error [format "spares: no free place brings (%.0f, %.0f) within %.0f um of a cluster" $x $y \
            [expr {$spare_reach - 2.0}]]
    }
    set last_point [list $x $y]
    set best {}
    for {set radius 0.0} {$best eq ""} {set radius [expr {$radius + 1.0}]} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
            if {![blocked [expr {$x + $dx * $radius}] [expr {$y + $dy * $radius}]]} {
                set best [list [expr {$x + $dx * $radius}] [expr {$y + $dy * $radius}]]
                break
            }
        }
    }
    lappend sites $best
}
puts [format "spares: %d clusters, farthest point %.1f um from a site" [llength $sites] $worst]

# sizes
# the share is taken of the placed cell area grown by what the clock trees and hold repair will add,
# so that it still holds at the final layout
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [master_area [[$inst getMaster] getName]]}]
    }
}
set budget [expr {$spare_share * $cell_area * (1.0 + $post_place_growth)}]
set set_area 0.0
foreach gate $spare_gates {
    set set_area [expr {$set_area + [master_area ${gate}_ASAP7_75t_L]}]
}
set fixed_area [expr {[llength $sites] * (2 * [master_area $spare_flop] + [master_area $tie_low])}]
set sets_total [expr {max([llength $sites], int(round(($budget - $fixed_area) / $set_area)))}]

# the sets are shared out evenly, and the two clusters nearest each focus get four more, so that a
# change there fits in two clusters (Change 1 takes ten AO22 cells)
set focus_sets [expr {2 * 4 * [llength $spare_focus]}]
set base [expr {max(1, ($sets_total - $focus_sets) / [llength $sites])}]
set extra [expr {max(0, $sets_total - $focus_sets - $base * [llength $sites])}]
set sets {}
for {set index 0} {$index < [llength $sites]} {incr index} {
    lappend sets [expr {$base + ($index < $extra)}]
}
foreach pattern $spare_focus {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [centre $inst] cx cy
            set sum_x [expr {$sum_x + $cx / double($dbu)}]
            set sum_y [expr {$sum_y + $cy / double($dbu)}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cell matches $pattern"
    }
    set ranked {}
    set index 0
    foreach site $sites {
        lappend ranked [list $index [expr {hypot([lindex $site 0] - $sum_x / $count, [lindex $site 1] - $sum_y / $count)}]]
        incr index
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 1] {
        lset sets [lindex $entry 0] [expr {[lindex $sets [lindex $entry 0]] + 4}]
    }
}

# clock leaves: the nearest flop on a core_clk net that no gate stops, since the planned changes
# are all in core_clk
set leaves {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {[ungated $clock] && [clock_root $clock] eq "core_clk"} {
            lassign [centre $inst] cx cy
            lappend leaves [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $clock]
        }
    }
}

# cells
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set index 0
foreach site $sites count $sets {
    lassign $site x y
    set prefix "spare_$index"
    set tie [odb::dbInst_create $block [master $tie_low] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    set nearest 1e9
    foreach leaf $leaves {
        set d [expr {hypot([lindex $leaf 0] - $x, [lindex $leaf 1] - $y)}]
        if {$d < $nearest} {
            set nearest $d
            set clock [lindex $leaf 2]
        }
    }
    for {set k 0} {$k < 2} {incr k} {
        set flop [odb::dbInst_create $block [master $spare_flop] ${prefix}_flop$k]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect $scan_enable
        lappend cells $flop
    }
    for {set k 0} {$k < $count} {incr k} {
        foreach gate $spare_gates {
            set cell [odb::dbInst_create $block [master ${gate}_ASAP7_75t_L] ${prefix}_[string tolower $gate]_$k]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $cell
        }
    }

    # the tie and the gates keep their pins as they are until an ECO takes them; the flops are left free
    # for the clock tree
    set_dont_touch $tie_net
    foreach cell $cells {
        if {[$cell getMaster] ne [master $spare_flop]} {
            set_dont_touch [$cell getName]
        }
    }

    # two rows of cells centred on the site; legalization moves them the last bit
    set width 0
    foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
    }
    set left [expr {int($x * $dbu) - $width / 4}]
    set bottom [expr {int($y * $dbu)}]
    set cursor $left
    foreach cell $cells {
        if {$cursor - $left > $width / 2} {
            set cursor $left
            set bottom [expr {$bottom + int($row_height * $dbu)}]
        }
        $cell setLocation $cursor $bottom
        $cell setPlacementStatus PLACED
        incr cursor [[$cell getMaster] getWidth]
        lappend spare_cells $cell
    }
    incr index
}
set spare_area 0.0
foreach cell $spare_cells {
    set spare_area [expr {$spare_area + [master_area [[$cell getMaster] getName]]}]
}
puts [format "spares: %d cells, %.1f um2 against a budget of %.1f um2" [llength $spare_cells] $spare_area $budget]
