source [file join [file dirname [info script]] setup.tcl]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc find_macro {unit} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro in $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

proc ports_with_prefix {prefix} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match "${prefix}*" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# outline
# the core is drawn for the final utilization: the synthesized area takes the exact cost of the scan
# flops, which the kit makes a quarter larger than the plain ones, and then the share that the clock
# trees, repair, hold buffers, taps and spare cells are expected to add
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> edge drive flavour]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $layout_growth)}]
set core_target [expr {($placed_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_object [$lib findSite $site]
    }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set derived_height [expr {ceil(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set derived_width [expr {ceil($aspect * $derived_height / $site_width) * $site_width}]
if {[llength $core_size] == 2} {
    # a fixed size is taken in whole rows and sites, computed as a derived one is
    lassign $core_size width height
    set core_height [expr {round($height / $row_height) * $row_height}]
    set core_width [expr {round($width / $site_width) * $site_width}]
} else {
    set core_height $derived_height
    set core_width $derived_width
}

set derivation [open $reports/outline.txt w]
foreach line [list \
    [format "synthesized cell area      %9.1f um2" $cell_area] \
    [format "scan flops                 %9.1f um2" $scan_area] \
    [format "placed cell area (+%2.0f%%)    %9.1f um2" [expr {100 * $layout_growth}] $placed_area] \
    [format "macro area                 %9.1f um2" $macro_area] \
    [format "core at %2.0f%% utilization   %9.1f um2" [expr {100 * $utilization}] $core_target] \
    [format "derived core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2)" $derived_width $derived_height \
        [expr {$derived_width + 2 * $core_margin}] [expr {$derived_height + 2 * $core_margin}] \
        [expr {($derived_width + 2 * $core_margin) * ($derived_height + 2 * $core_margin)}]] \
    [format "core %.3f x %.3f um (%.2f:1), %.1f um2, %.1f%% at the placed area" \
        $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_width * $core_height}] \
        [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts "outline: $line"
    puts $derivation $line
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# bands, west to east
# the macro columns and the cell channel keep their widths; the three cell bands share what is left
# in the ratio of their planned widths
set wide_master [[find_macro u_cost0] getMaster]
set wide [microns [$wide_master getWidth]]
set tall [microns [$wide_master getHeight]]
set planned [expr {[dict get $band_widths west] + [dict get $band_widths solver] + [dict get $band_widths east]}]
set stretch [expr {($core_width - 3 * $wide - $cell_channel) / $planned}]
set west_band [expr {$stretch * [dict get $band_widths west]}]
set solver_band [expr {$stretch * [dict get $band_widths solver]}]
set east_band [expr {$stretch * [dict get $band_widths east]}]

set column_x(west) 0.0
set column_x(cost_a) $west_band
set column_x(cost_b) [expr {$column_x(cost_a) + $wide + $solver_band}]
set column_x(track) [expr {$column_x(cost_b) + $wide + $cell_channel}]
set row_y(south) 0.0
set row_y(north) [expr {$core_height - $north_strip - $tall}]

# the detection macros stand against the west edge, clear of the detection pins at mid-height
set short_master [[find_macro u_det0] getMaster]
set short [microns [$short_master getHeight]]
set middle [expr {$core_height / 2}]
set pin_clearance 15.0
set row_y(even_low) [expr {$middle + $pin_clearance}]
set row_y(even_high) [expr {$row_y(even_low) + $short + 2 * $macro_halo}]
set row_y(odd_high) [expr {$middle - $pin_clearance - $short}]
set row_y(odd_low) [expr {$row_y(odd_high) - $short - 2 * $macro_halo}]

set bands [open $reports/bands.txt w]
foreach {name width} [list "west band" $west_band "cost column A" $wide "solver band" $solver_band \
        "cost column B" $wide "cell channel" $cell_channel "track column" $wide "east band" $east_band \
        "north strip" $north_strip "middle channel" [expr {$row_y(north) - $tall}]] {
    puts [format "bands: %-15s %7.2f um" $name $width]
    puts $bands [format "%-15s %7.2f um" $name $width]
}
close $bands

# macros
foreach {unit column row orientation} $macro_plan {
    set inst [find_macro $unit]
    set x [expr {$core_margin + $column_x($column)}]
    set y [expr {$core_margin + $row_y($row)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# rows and taps
# tapcell puts a tap at both ends of every row piece, so the pieces in the cell channel beside the
# macros are tapped too; any piece without a tap stops the run
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [$box xMin]
    }
}
set narrow 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [microns [expr {[$box xMax] - [$box xMin]}]]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        error "floorplan: row [$row getName] at [microns [$box xMin]] [microns [$box yMin]] has no tap"
    }
    if {$width < $min_row_piece} {
        incr narrow
    }
}
puts "rows: [llength [$block getRows]] row pieces, $narrow of them under $min_row_piece um, each tapped"
puts $derivation "row pieces under $min_row_piece um: $narrow, each tapped"
close $derivation

# north strip for the register slave and the crossings
# the units get a stretch of the strip centred under their pins, as wide as their cells need at the
# placement density once their flops are scan flops
set north_cells {}
set north_area 0.0
foreach inst [$block getInsts] {
    foreach unit $north_units {
        if {[string match "${unit}/*" [$inst getName]] || [string match "${unit}.*" [$inst getName]]} {
            lappend north_cells $inst
            set master [$inst getMaster]
            set north_area [expr {$north_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
set strip_rows [expr {$north_strip - $macro_halo}]
set north_width [expr {min($core_width, max(60.0, 1.25 * $north_area / ($place_density * $strip_rows)))}]
set north_left [expr {$core_margin + ($core_width - $north_width) / 2}]
set region [odb::dbRegion_create $block north_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($north_left * $dbu)}] \
    [expr {int(($core_margin + $core_height - $strip_rows) * $dbu)}] \
    [expr {int(($north_left + $north_width) * $dbu)}] \
    [expr {int(($core_margin + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region north_strip]
foreach inst $north_cells {
    $group addInst $inst
}
set grouped [llength $north_cells]
puts [format "regions: %d cells in %.1f um of the north strip" $grouped $north_width]

# pins
# each interface sits on its own edge, centred on the logic that serves it; a speed grade other than the
# first takes every pin's layer and place from the first grade's floorplan (PINS_FROM), to fit its slot
if {[info exists ::env(PINS_FROM)]} {
    source [file join [file dirname [info script]] pins_from.tcl]
} else {
    set pin_span(left) [list [expr {$core_margin + $middle - 10}] [expr {$core_margin + $middle + 10}]]
    set pin_span(right) [list [expr {$core_margin + $middle - 20}] [expr {$core_margin + $middle + 20}]]
    set pin_span(top) [list [expr {$die_width / 2 - 30}] [expr {$die_width / 2 + 30}]]
    set solver_middle [expr {$core_margin + $column_x(cost_a) + $wide + $solver_band / 2}]
    set pin_span(bottom) [list [expr {$solver_middle - 15}] [expr {$solver_middle + 15}]]
    set edge_ports [dict create]
    foreach {prefix edge layers} $pin_plan {
        dict lappend edge_ports $edge {*}[ports_with_prefix $prefix]
    }
    dict for {edge names} $edge_ports {
        lassign $pin_span($edge) low high
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
    }
    # scan ports run west to east in chain order, each scan_in beside its scan_out
    set scan_order scan_en
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend scan_order "scan_in\[$index\]" "scan_out\[$index\]"
    }
    set_io_pin_constraint -group -order -pin_names $scan_order
    place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}

source [file join [file dirname [info script]] scan_swap.tcl]

# hooks of the metal-only respin
# each hook's tie cell, its net and every gate on that net keep their form: repair would otherwise fold
# the constant into the gates, and revision A1 would reconnect a net with fewer loads than the RTL gives it
foreach name $eco_hooks {
    set tie [$block findInst $name]
    if {$tie eq "NULL"} {
        error "floorplan: no hook cell $name"
    }
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        $net setDoNotTouch 1
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                [$load getInst] setDoNotTouch 1
                incr loads
            }
        }
        puts "floorplan: hook [$net getName] kept with $loads loads"
    }
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
