set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# violations left by the router are counted, not fatal, so that a dirty route still reaches the GDS
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set handle [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $reports/antennas.txt]
set summary [open $reports/5_route.txt w]
puts $summary "router violations $violations\nantenna violations $antennas"
close $summary
puts "route: $violations violations, $antennas antenna violations"

write_db $results/5_route.odb
write_def $results/5_route.def
