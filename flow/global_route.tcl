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
repair_timing -setup -setup_margin $setup_margin -max_utilization $setup_repair_utilization

# leakage recovery
# the global routes are longer than the placement's estimate on some paths, and the cells of the
# recovered Vt on paths that fell below the guard band go back
if {[info exists leakage_flavour]} {
    set setup_before [sta::worst_slack_cmd max]
    set restored [restore_vt $leakage_flavour $leakage_guard_band]
    set line [format "global route: %d cells back from %s under the guard band of %s ps, setup wns %.1f to %.1f ps" \
        $restored $leakage_flavour $leakage_guard_band [sta::format_time $setup_before 1] \
        [sta::format_time [sta::worst_slack_cmd max] 1]]
    set report [open $reports/5_global_route_leakage.txt w]
    puts $report $line
    close $report
    puts $line
}

repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage $reports/5_global_route.txt
report_hold_ends $reports/5_global_route.txt
if {[info exists leakage_flavour]} {
    report_vt $reports/5_global_route_leakage.txt "global route"
}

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
