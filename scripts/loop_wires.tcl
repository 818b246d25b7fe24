# usage: INPUT_DB=3_placed.odb [LOOP_ENDS="label start end ..."], run in the layout tool: scripts/loop_wires.tcl
# the solver loop's worst paths on a placed layout: without LOOP_ENDS, each path into the running
# minimum, the lanes' stage values and the broadcast with the placement's wire estimate; with it, the
# same paths again with no wire capacitance, so that the difference of the two slacks is the wire's cost
source [file join [file dirname [info script]] .. flow setup.tcl]

set loop_paths {
    running_minimum u_solver/column_minimum*
    stage_value u_solver/stage_value*
    broadcast u_solver/broadcast*
}
if {![info exists ::env(LOOP_ENDS)]} {
    estimate_parasitics -placement
    foreach {label cells} $loop_paths {
        set path [lindex [find_timing_paths -path_delay max -to [get_cells $cells] -group_path_count 1] 0]
        if {$path eq ""} {
            error "loop wires: no path into $cells"
        }
        set start [get_full_name [get_property $path startpoint]]
        if {[get_property [get_pins -quiet $start] direction] eq "output"} {
            set start [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_clock"]]
        }
        puts [format "loop wires: placed %s %s %s %.1f" $label $start [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
} else {
    foreach {label start end} $::env(LOOP_ENDS) {
        set path [lindex [find_timing_paths -path_delay max -from [get_pins $start] -to [get_pins $end] \
            -group_path_count 1] 0]
        if {$path eq ""} {
            error "loop wires: no path from $start to $end"
        }
        puts [format "loop wires: unwired %s %.1f" $label [get_property $path slack]]
    }
}
