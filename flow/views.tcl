set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

read_spef $results/6_final.spef
set corner [lindex $corner_process 0]
write_timing_model -scene func_$corner -library_name carnelian_mot_$corner \
    $::env(VIEWS)/carnelian_mot_$corner.lib
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef $::env(VIEWS)/carnelian_mot.lef
}
