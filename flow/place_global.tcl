source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trace.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

check_constraints
check_macros
check_supplies global

write_db $results/3_global.odb
write_def $results/3_global.def
write_verilog -remove_cells $tap_master $results/3_global.v
