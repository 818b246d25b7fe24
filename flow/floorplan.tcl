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

if {$outline_plan eq "west_east"} {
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
} else {
    # sections, south to north
    # the detection macros stand on the south edge beside the detection pins, the cost columns flank the
    # solver, and the track-state macros stand on the north edge on either side of the track pins; the
    # register slave's strip runs along the west edge and a cell channel along the east edge, so that every
    # macro column has cells on both long sides
    set wide_master [[find_macro u_cost0] getMaster]
    set wide [microns [$wide_master getWidth]]
    set tall [microns [$wide_master getHeight]]
    set short_master [[find_macro u_det0] getMaster]
    set short_width [microns [$short_master getWidth]]
    set short [microns [$short_master getHeight]]
    set solver_band [expr {$core_width - $west_strip - 2 * $wide - $east_channel}]
    set planned 0.0
    foreach {section height} $section_heights {
        set planned [expr {$planned + $height}]
    }
    set stretch [expr {($core_height - 3 * $tall) / $planned}]
    set south_band [expr {$stretch * [dict get $section_heights south]}]
    set cost_channel [expr {$stretch * [dict get $section_heights cost_channel]}]
    set middle_band [expr {$stretch * [dict get $section_heights middle]}]

    set column_x(cost_a) $west_strip
    set column_x(cost_b) [expr {$west_strip + $wide + $solver_band}]
    set row_y(cost_south) $south_band
    set row_y(cost_north) [expr {$south_band + $tall + $cost_channel}]
    set row_y(track) [expr {$core_height - $tall}]

    # the detection macros stand in two stacks on either side of the detection pins, their pins facing the
    # ingress logic between them
    set middle [expr {$core_width / 2}]
    set column_x(det_west) [expr {$middle - $det_clearance - $short_width}]
    set column_x(det_east) [expr {$middle + $det_clearance}]
    set row_y(det_low) 0.0
    set row_y(det_high) [expr {$short + 2 * $macro_halo}]

    set bands [open $reports/bands.txt w]
    foreach {name width} [list "west strip" $west_strip "cost column A" $wide "solver band" $solver_band \
            "cost column B" $wide "east channel" $east_channel "south band" $south_band \
            "cost channel" $cost_channel "middle band" $middle_band "track row" $tall] {
        puts [format "bands: %-15s %7.2f um" $name $width]
        puts $bands [format "%-15s %7.2f um" $name $width]
    }
    close $bands
}

# macros
foreach {unit column row orientation} $macro_plan {
    set inst [find_macro $unit]
    set x [expr {$core_margin + $column_x($column)}]
    set y [expr {$core_margin + $row_y($row)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    # the placer puts the macro's pins on the tracks of their layer, which can lift a macro on the
    # north edge of the core past it, so such a macro steps down by the track pitch
    set pitch [[[[ord::get_db] getTech] findLayer M4] getPitchY]
    while {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        set y [expr {$y - $pitch / double($dbu)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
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

# register slave's strip
# the slave, the crossings and the configuration registers get a stretch of their strip centred on the
# AHB-Lite pins, as long as their cells need at the placement density once their flops are scan flops
set strip_units [expr {$outline_plan eq "west_east" ? $north_units : $west_units}]
set north_cells {}
set north_area 0.0
foreach inst [$block getInsts] {
    foreach unit $strip_units {
        if {[string match "${unit}/*" [$inst getName]] || [string match "${unit}.*" [$inst getName]]} {
            lappend north_cells $inst
            set master [$inst getMaster]
            set north_area [expr {$north_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
if {$outline_plan eq "west_east"} {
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
} else {
    set strip_depth [expr {$west_strip - $macro_halo}]
    set strip_length [expr {min($core_height, max(60.0, 1.25 * $north_area / ($place_density * $strip_depth)))}]
    set strip_centre [expr {$core_margin + $core_height / 2}]
    set strip_bottom [expr {$strip_centre - $strip_length / 2}]
    set region [odb::dbRegion_create $block west_strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($core_margin * $dbu)}] [expr {int($strip_bottom * $dbu)}] \
        [expr {int(($core_margin + $strip_depth) * $dbu)}] [expr {int(($strip_bottom + $strip_length) * $dbu)}]
    set group [odb::dbGroup_create $region west_strip]
    set north_width $strip_length
}
foreach inst $north_cells {
    $group addInst $inst
}
set grouped [llength $north_cells]
puts [format "regions: %d cells in %.1f um of the register slave's strip" $grouped $north_width]

# pins
# each interface sits on its own edge, centred on the logic that serves it; a speed grade other than the
# first takes every pin's layer and place from the first grade's floorplan (PINS_FROM), to fit its slot
if {[info exists ::env(PINS_FROM)]} {
    source [file join [file dirname [info script]] pins_from.tcl]
} elseif {$outline_plan eq "west_east"} {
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
} else {
    # the detection pins sit between the two stacks of detection macros, the track pins between the
    # track-state macros, and AHB-Lite, the interrupt, the clocks and the core reset at the middle of the
    # west edge over the register slave's strip; the scan ports take the east edge, which no stream uses
    set det_middle [expr {$core_margin + $middle}]
    set track_middle [expr {$core_margin + $west_strip + $wide + $solver_band / 2}]
    set pin_span(bottom) [list [expr {$det_middle - 10}] [expr {$det_middle + 10}]]
    set pin_span(top) [list [expr {$track_middle - 20}] [expr {$track_middle + 20}]]
    set pin_span(left) [list [expr {$strip_centre - 30}] [expr {$strip_centre + 30}]]
    set pin_span(right) [list [expr {$strip_centre - 15}] [expr {$strip_centre + 15}]]
    set edge_ports [dict create]
    foreach {prefix edge layers} $pin_plan {
        dict lappend edge_ports $edge {*}[ports_with_prefix $prefix]
    }
    dict for {edge names} $edge_ports {
        lassign $pin_span($edge) low high
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
    }
    # scan ports run south to north in chain order, each scan_in beside its scan_out
    set scan_order scan_en
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend scan_order "scan_in\[$index\]" "scan_out\[$index\]"
    }
    set_io_pin_constraint -group -order -pin_names $scan_order
    # core_clk enters at the middle of the long west edge, about as far from the core's centre as the wide
    # outline's root at the middle of its north edge
    place_pin -pin_name core_clk -layer M4 -location [list 0 $strip_centre] -force_to_die_boundary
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
