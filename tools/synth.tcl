set top carnelian_mot
array set option $argv

# libraries
# lvt comes first, so it sets the units and gives the flops and clock gates; slvt adds faster logic
foreach lib $option(-libs) {
    read_liberty $lib
}
read_lef $option(-lefs)

# cells kept out of synthesis
# scan flops and clock gates are placed by the flow, the xp and x1p sizes are the kit's routing bars,
# and DFFHQx4, DFFLQx4 and the latches have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# sources
set files {}
set includes {}
set list [open $option(-files)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } elseif {$line ne ""} {
        lappend files $line
    }
}
close $list
set read_options [list -top $top]
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$files

# structure
# the status register's reserved bits and other constant flops stay, so that registers pair by name
# with the rtl; each flop stores its own value, never its complement
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $option(-threads)

read_sdc -read_dir /opt/signoff $option(-sdc)
# a constraint that fails is only a warning here, so the clock that the speed grade gives is checked
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "900mhz"}]
source grades/$grade.tcl
set clocks [get_clocks -quiet core_clk]
if {[llength $clocks] != 1 || abs([get_property $clocks period] - $core_period) > 0.001} {
    error "constraints: core_clk is not the $core_period ps of grade $grade"
}
# synthesis aims at a late derate 5% over the layout's, to leave room for placement and wires
set_timing_derate -late 1.10

# the kit's clock gates stay as the rtl places them, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]
# the tie cells that hold metal-change hooks low stay, with their loads
set_dont_touch [get_cells -hierarchical -filter "ref_name == TIELOx1_ASAP7_75t_L"]

synthesize -stages $option(-out)/stages

set reports $option(-out)/reports
file mkdir $reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_cell_usage > $reports/cells.txt
report_check_types -violators > $reports/electrical.txt
report_self_check > $reports/self_check.txt
write_netlist $option(-out)/$top.v
