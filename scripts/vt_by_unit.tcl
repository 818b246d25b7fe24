# usage: tclsh scripts/vt_by_unit.tcl BEFORE.def AFTER.def
# SLVT share of each unit's logic cells in two DEFs of one layout (taps, fill and decap aside); cells
# that the flow adds without a unit's prefix (port, repair, hold and clock buffers) count under top

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^spare_} $name]} {
        return spares
    }
    return top
}

proc count_def {file} {
    set handle [open $file]
    set in_components 0
    set cells [dict create]
    set slvt [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set in_components 1
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        if {!$in_components || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} {
            continue
        }
        set unit [unit_of [string map {\\ {}} $name]]
        dict incr cells $unit
        dict incr slvt $unit [string match *_ASAP7_75t_SL $master]
    }
    close $handle
    if {!$in_components || [dict size $cells] == 0} {
        error "vt_by_unit: no cells in $file"
    }
    return [list $cells $slvt]
}

lassign $argv before_file after_file
if {$after_file eq ""} {
    puts stderr "usage: tclsh scripts/vt_by_unit.tcl BEFORE.def AFTER.def"
    exit 2
}
lassign [count_def $before_file] before_cells before_slvt
lassign [count_def $after_file] after_cells after_slvt

proc share {slvt cells unit} {
    if {![dict exists $cells $unit]} {
        return [format "%8s %7s %6s" - - -]
    }
    set count [dict get $cells $unit]
    set fast [dict get $slvt $unit]
    return [format "%8d %7d %5.1f%%" $count $fast [expr {100.0 * $fast / $count}]]
}

puts "SLVT cells by unit, before: $before_file"
puts "                  after:  $after_file"
puts [format "%-16s %8s %7s %6s  %8s %7s %6s" unit cells SLVT share cells SLVT share]
set units [lsort -unique [concat [dict keys $before_cells] [dict keys $after_cells]]]
foreach unit $units {
    puts [format "%-16s %s  %s" $unit [share $before_slvt $before_cells $unit] [share $after_slvt $after_cells $unit]]
}
set totals {}
foreach {cells slvt} [list $before_cells $before_slvt $after_cells $after_slvt] {
    lappend totals [dict create all [tcl::mathop::+ {*}[dict values $cells]]] \
        [dict create all [tcl::mathop::+ {*}[dict values $slvt]]]
}
lassign $totals total_before slvt_before total_after slvt_after
puts [format "%-16s %s  %s" all [share $slvt_before $total_before all] [share $slvt_after $total_after all]]
