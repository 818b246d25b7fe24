# slow-corner setup slack of the focus paths on the routed, extracted layout, one corner loaded
# (VIEW_CORNER), against each focus path's floor, and the gated banks' mean clock arrival against the free
# registers'; any path under its floor, a bank too far off, or a focus selection that matches nothing,
# fails the run
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

# the slack (ps) that each focus path of the configuration keeps on the routed layout at the slow
# corner: the planned non-assignment change adds about 275 ps behind end_at_dummy, so it keeps 400
set timing_focus_floor {
    "into the running minimum" 0
    "from end_at_dummy" 400
}

read_spef $results/6_final.spef
set corner [lindex $corner_process 0]
set scene func_$corner
set out [open $::env(FOCUS_REPORT) w]
set under {}
set figures {}
foreach {label selection} $timing_focus {
    set options {}
    foreach {option patterns} $selection {
        set cells [get_cells -quiet $patterns]
        if {[llength $cells] == 0} {
            error "focus: nothing matches $patterns"
        }
        lappend options $option $cells
    }
    set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "focus: no path $label"
    }
    set slack [get_property [lindex $paths 0] slack]
    set floor [dict get $timing_focus_floor $label]
    set figure [format "%s %+.1f ps (floor %+.1f)" $label $slack $floor]
    lappend figures $figure
    if {$slack < $floor} {
        lappend under $label
    }
    puts $out "$figure at $scene"
    tee -variable detail [list report_checks -path_delay max {*}$options -group_path_count 1 -digits 1]
    puts $out $detail
}
# gated banks against the free registers of their clock, at the same corner
source [file join [file dirname [info script]] trace.tcl]
foreach clock {core_clk fab_clk} {
    set offset [report_gated_banks $reports/gated_banks_$clock.txt $clock]
    set figure [format "%s gated banks within %.1f ps of the free registers' mean arrival (at most %d), %s" \
        $clock $offset $clock_max_skew $gating_summary]
    lappend figures $figure
    puts $out $figure
    if {$offset > $clock_max_skew} {
        lappend under "$clock gated banks"
    }
}
if {[llength $under] > 0} {
    set verdict "FAIL under the floor: [join $under {, }]; [join $figures {, }]"
} else {
    set verdict "PASS [join $figures {, }] at $scene, routed and extracted"
}
puts $out $verdict
close $out
puts $verdict
