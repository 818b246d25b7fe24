set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

check_placement -verbose
check_macros
check_supplies

# the database and the DEF are written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage $reports/6_final.txt
report_hold_ends $reports/6_final.txt
foreach {mode file} $mode_constraints {
    write_sdc -mode $mode $results/6_final_$mode.sdc
}
