# slew and load on the routed layout
# the routed wires are extracted as the final stage extracts them, repair mends the nets over the limits,
# and every net whose cells changed size, place or connection is routed again
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental

# cells and nets as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set terms_before [dict create]
foreach net [$block getNets] {
    dict set terms_before [$net getName] [llength [$net getITerms]]
}

# the fillers leave no room to legalize a new or larger cell, so they go out and come back after it
remove_fillers
# scan_en is held by case analysis in both modes, so timing gives its tree no transition and repair
# passes it by, while the sign-off holds every pin to the slew limit: the case is lifted here; the limits
# less 5%, since one net of that tree from the register slave's strip ran over cost column A to the solver
# band and routed 8% over the slew limit (run tall-11)
foreach {mode file} $mode_constraints {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $mode_constraints 0]
repair_design -slew_margin 5 -cap_margin 5
detailed_placement
filler_placement $filler_cells

# nets touched by a new, resized or moved cell, or with other pins than before
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $terms_before [$net getName]] ||
            [dict get $terms_before [$net getName]] != [llength [$net getITerms]])} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route repair: [dict size $touched] nets routed again"

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $reports/route_repair_drc.rpt]} {
    set handle [open $reports/route_repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set summary [open $reports/5_repair.txt w]
puts $summary "nets routed again [dict size $touched]\nrouter violations $violations"
close $summary
puts "route repair: $violations router violations"
check_placement -verbose

write_db $results/5_repair.odb
write_def $results/5_repair.def
