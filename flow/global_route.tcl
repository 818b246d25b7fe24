set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_stage $reports/5_global_route_before_repair.txt

# repair on the global routes, then route the changed nets again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage $reports/5_global_route.txt
report_hold_ends $reports/5_global_route.txt

# the kit's LEF has no antenna rules, so this only confirms that nothing is flagged
set antennas [check_antennas -report_file $reports/antennas_global.txt]
if {$antennas > 0} {
    error "antennas: $antennas nets break the rules after global routing"
}

# fill
filler_placement $filler_cells
check_placement -verbose
check_supplies

write_db $results/5_global_route.odb
write_def $results/5_global_route.def
