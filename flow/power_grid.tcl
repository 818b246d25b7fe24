source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump lattice
# each supply has pads of 16 um at a 50 um pitch, the VSS lattice offset by 25 um in x and y from the
# VDD lattice, which is centred on the die; M8 and M9 straps of a net repeat every 12.5 um, so that
# at least one strap of the pad's own net runs under every pad
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bump_pitch 50.0
set pad_size 16.0
set strap_pitch 12.5
set strap_width 1.6
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

proc strap_offset {centre origin pitch width} {
    set offset [expr {fmod($centre - $origin - $width / 2, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch -starts_with POWER \
    -spacing [expr {$strap_pitch / 2 - 0.544}] -offset [strap_offset $centre_x $core_x $strap_pitch 0.544]
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -starts_with POWER \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [strap_offset $centre_y $core_y $strap_pitch $strap_width]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -starts_with POWER \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [strap_offset $centre_x $core_x $strap_pitch $strap_width]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's via rules want V6 and V8 cuts further apart than pdngen sets them by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# the SRAMs have their supply stripes on M4 under the M5 straps of the core grid
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_32x46} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# feed points
# every M9 strap of a net that runs under one of its pads gets points at the pad's centre line and
# 6 um either side, which stands for the pad's contact along the strap
set sources [open $results/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach {net lattice_x lattice_y} [list VDD $centre_x $centre_y VSS [expr {$centre_x + $bump_pitch / 2}] [expr {$centre_y + $bump_pitch / 2}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]
        }
    }
    set points {}
    set first_x [expr {$lattice_x - ceil($lattice_x / $bump_pitch) * $bump_pitch}]
    set first_y [expr {$lattice_y - ceil($lattice_y / $bump_pitch) * $bump_pitch}]
    for {set pad_x $first_x} {$pad_x < $die_width + $pad_size} {set pad_x [expr {$pad_x + $bump_pitch}]} {
        for {set pad_y $first_y} {$pad_y < $die_height + $pad_size} {set pad_y [expr {$pad_y + $bump_pitch}]} {
            foreach {x_low x_high y_low y_high} $straps {
                set x [expr {($x_low + $x_high) / 2}]
                if {abs($x - $pad_x) > $pad_size / 2} {
                    continue
                }
                foreach step {-6.0 0.0 6.0} {
                    set y [expr {$pad_y + $step}]
                    if {$y >= $y_low && $y <= $y_high} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "power grid: no M9 strap of $net runs under its pads"
    }
    puts "power grid: [llength $points] feed points for $net"
    puts $sources "$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

write_db $results/2_power.odb
write_def $results/2_power.def
