source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_32x46.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spare-cell script reads a database, not a DEF
write_db $::env(ODB)

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# areas and threshold voltages
# taps count towards utilization but, like fill and decap, are no logic cell of any Vt
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} $name]} {
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {$logic_cells == 0} {
    error "layout figures: no standard cells in $::env(DEF)"
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set slvt [expr {double($slvt_cells) / $logic_cells}]
set slvt_limit 0.32

puts [format "utilization %.1f%% (cells %.0f um2 and macros %.0f um2 in a core of %.0f um2), %.1f%% to %.1f%%" \
    [expr {100 * $used}] $cell_area $macro_area $core_area [expr {100 * $utilization_floor}] \
    [expr {100 * $utilization}]]
puts [format "SLVT %.1f%% of cells (%d of %d, without taps, fill and decap), at most %.0f%%" \
    [expr {100 * $slvt}] $slvt_cells $logic_cells [expr {100 * $slvt_limit}]]

set summary [format "utilization %.1f%% (%.1f%% to %.1f%%), SLVT %.1f%% of cells (at most %.0f%%)" \
    [expr {100 * $used}] [expr {100 * $utilization_floor}] [expr {100 * $utilization}] \
    [expr {100 * $slvt}] [expr {100 * $slvt_limit}]]
if {$used > $utilization || $used < $utilization_floor || $slvt > $slvt_limit} {
    puts "FAIL $summary"
    exit 1
}
puts "PASS $summary"
