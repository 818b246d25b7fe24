# slow-corner setup slack of the focus paths on the routed, extracted layout, one corner loaded
# (VIEW_CORNER), against each focus path's floor, and the gated banks' mean clock arrival against the free
# registers'; any path under its floor, a bank too far off, or a focus selection that matches nothing,
# fails the run
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

# floors in ps (Carnelian-MOT specification, Focus paths); the stepping's file gives those of its own
# focus paths, and port paths keep what a metal-only change that loads a shared net took from them
set port_focus_floor 55
set change_focus_floor 0

read_spef $results/6_final.spef
set corner [lindex $corner_process 0]
set scene func_$corner

proc must_match {command patterns} {
    set objects [$command -quiet $patterns]
    if {[llength $objects] == 0} {
        error "focus: nothing matches $command $patterns"
    }
    return $objects
}

# focus paths of the flow configuration
set focus_paths {}
foreach {label selection} $timing_focus {
    set options {}
    foreach {option patterns} $selection {
        lappend options $option [must_match get_cells $patterns]
    }
    lappend focus_paths $label $options [dict get $timing_focus_floor $label]
}

# port paths
# trk_ready reaches the enable of egress's clock gate, whose clock runs about 130 ps ahead of the mean
lappend focus_paths "from trk_ready into its clock gate" \
    [list -from [must_match get_ports trk_ready] -to [must_match get_pins u_trk_egress/u_gate_*/u_icg/ENA]] \
    $port_focus_floor
lappend focus_paths "from the detection inputs" \
    [list -from [must_match get_ports {det_valid det_last det_data[*]}]] $port_focus_floor
lappend focus_paths "to det_ready" [list -to [must_match get_ports det_ready]] $port_focus_floor
lappend focus_paths "to the track outputs" \
    [list -to [must_match get_ports {trk_valid trk_last trk_data[*]}]] $port_focus_floor

# revision A1: Change 1's path, through the hook net that its last gate drives (the ECO's log names it)
if {[info exists ::env(ECO_LOG)] && $::env(ECO_LOG) ne ""} {
    set handle [open $::env(ECO_LOG)]
    set eco_log [read $handle]
    close $handle
    if {![regexp -line {^change1 abandon\s+\S+\s+(\S+)} $eco_log -> abandon_gate]} {
        error "focus: $::env(ECO_LOG) names no abandon gate of Change 1"
    }
    set abandon_inst [$block findInst $abandon_gate]
    if {$abandon_inst eq "NULL" || [$abandon_inst findITerm Y] eq "NULL" || [[$abandon_inst findITerm Y] getNet] eq "NULL"} {
        error "focus: Change 1's abandon gate $abandon_gate drives nothing"
    }
    set abandon_net [[[$abandon_inst findITerm Y] getNet] getName]
    lappend focus_paths "through Change 1" [list -through [must_match get_nets $abandon_net]] $change_focus_floor
}

set out [open $::env(FOCUS_REPORT) w]
set under {}
set figures {}

# a base: Change 1 mapped onto its spares and timed on placement parasitics by the ECO's estimate, which
# read 28 to 30 ps below the routed figure on both grades
if {[info exists ::env(ESTIMATE_LOG)] && $::env(ESTIMATE_LOG) ne ""} {
    set handle [open $::env(ESTIMATE_LOG)]
    set estimate_log [read $handle]
    close $handle
    if {![regexp -line {^change1: worst path through abandon ([-+][0-9.]+) ps} $estimate_log -> slack]} {
        error "focus: $::env(ESTIMATE_LOG) gives no estimate of Change 1"
    }
    set figure [format "Change 1 estimated on this base %+.1f ps (floor %+.1f)" $slack $change_focus_floor]
    lappend figures $figure
    if {$slack < $change_focus_floor} {
        lappend under "Change 1 estimated on this base"
    }
    puts $out $figure
}
foreach {label options floor} $focus_paths {
    set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "focus: no path $label"
    }
    set slack [get_property [lindex $paths 0] slack]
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
