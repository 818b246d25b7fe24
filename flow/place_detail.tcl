source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

check_macros
check_supplies

# timing at the slow corner
estimate_parasitics -placement
set timing [open $reports/timing.txt w]
puts $timing "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $timing "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/timing.txt
foreach {label selection} $timing_focus {
    set options {}
    foreach {option patterns} $selection {
        set cells [get_cells -quiet $patterns]
        if {[llength $cells] == 0} {
            error "timing: nothing matches $patterns"
        }
        lappend options $option $cells
    }
    tee -variable paths [list report_checks -path_delay max {*}$options -group_path_count 3 -digits 1]
    if {[string match "*No paths found*" $paths]} {
        error "timing: no path $label"
    }
    set report [open $reports/timing.txt a]
    puts $report "\n$label\n$paths"
    close $report
}
report_design_area > $reports/area.txt

write_db $results/3_placed.odb
write_def $results/3_placed.def
write_verilog -remove_cells $tap_master $results/3_placed.v
