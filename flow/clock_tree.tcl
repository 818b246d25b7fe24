source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] trace.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

# port buffers
# every port that switches meets a buffer of its own; scan_en, held by case analysis, kept the
# buffer tree that placement gave it
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# macro clock gates off the tree
# the tree builder would put the SRAMs' clock gates on a macro tree of their own and balance it
# against the flops, so the gates are taken off the clock and hung back once the register tree stands
# register clock gates stay on the clock and get a subtree of their own from the tree builder
proc clocks_macro {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set register_gate_master [[ord::get_db] findMaster $register_gate_cell]
set macro_gates {}
set register_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {![clocks_macro $inst]} {
        incr register_gates
        $inst swapMaster $register_gate_master
        continue
    }
    lappend macro_gates $inst
    set root_of_gate($inst) [clock_root [[$inst findITerm CLK] getNet]]
    [$inst findITerm CLK] disconnect
}
puts "clock tree: [llength $macro_gates] macro clock gates taken off the clock, $register_gates register clock gates kept"

# the layout tool's own options come from its settings in tools/: there the tree is built without looking
# at the data paths, since skew spent on them put gated banks up to 35 ps after the free registers and
# doubled the hold buffers
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals at the slow corner
proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
        return ""
    }
    return $time
}
proc register_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            continue
        }
        set time [late_arrival $pin]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [list [expr {$sum / $count}] $count]
}
lassign [register_mean_arrival core_clk] register_mean count
puts [format "clock tree: %d core_clk registers, mean arrival %.1f ps" $count $register_mean]

# taps for the macro clock gates
# each gate is hung on the tree net near it whose arrival, with the gate and its buffer, brings the
# macro's clock pin the lead ahead of the registers: the macro inputs then need few hold buffers for
# their 50 ps of hold, and the read paths, the tighter side of the macros, gain the lead as well.
# The root buffer's own net is left out: its loads are few and far apart, and the gates' stubs on it
# slowed every register by 60 ps
set root_nets {}
foreach clock {core_clk fab_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set time [late_arrival [get_pins [$inst getName]/Y]]
    # a tap behind a register clock gate would stop the macro's clock whenever that bank holds
    if {$net in $root_nets || $time eq "" || ![ungated $net]} {
        continue
    }
    set places {}
    foreach iterm [$net getITerms] {
        lappend places {*}[centre [$iterm getInst]]
    }
    lappend taps [list $net $time [clock_root $net] $places]
}

# a micron from the nearest pin of the tap net is priced like a picosecond of arrival
proc hang_gate {gate delay} {
    global taps register_mean macro_clock_lead dbu root_of_gate
    lassign [centre $gate] gate_x gate_y
    set target [expr {$register_mean - $macro_clock_lead - $delay}]
    set best ""
    set best_cost 1e18
    foreach tap $taps {
        lassign $tap net time root places
        if {$root ne $root_of_gate($gate)} {
            continue
        }
        set distance 1e9
        foreach {x y} $places {
            set distance [expr {min($distance, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
        }
        set cost [expr {abs($time - $target) + $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    $clock_pin connect $best
}

proc macro_clock_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq [$gate getMaster]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
    }
    error "clock tree: no macro behind [$gate getName]"
}

# one buffer behind each macro clock gate, so that no gated clock reaches its macro bare
set index 0
foreach gate $macro_gates {
    hang_gate $gate 60.0
    insert_buffer -buffer_cell $macro_clock_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
        -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
    incr index
}
detailed_placement
estimate_parasitics -placement

# the first choice took a guess at the delay of gate and buffer; the second takes each one's own
foreach gate $macro_gates {
    set delay [expr {[late_arrival [macro_clock_pin $gate]] - [late_arrival [get_pins [$gate getName]/CLK]]}]
    hang_gate $gate $delay
}
estimate_parasitics -placement

lassign [register_mean_arrival core_clk] register_mean count
set lines {}
foreach gate $macro_gates {
    set time [late_arrival [macro_clock_pin $gate]]
    lappend lines [format "%-32s tap %-26s macro clock %6.1f ps, %+6.1f ps from the registers' mean" \
        [$gate getName] [[[$gate findITerm CLK] getNet] getName] $time [expr {$time - $register_mean}]]
}
set report [open $reports/macro_clocks.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# timing repair behind the tree
# the constraints are read again now that the tree stands, so that the port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage $reports/4_cts_before_repair.txt
report_hold_ends $reports/4_cts_before_repair.txt

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/4_cts.txt
set offset [report_gated_banks $reports/4_cts_gated_banks.txt core_clk]
puts [format "clock tree: gated banks' mean arrival within %.1f ps of the free registers' (target %d)" \
    $offset $clock_max_skew]
check_supplies

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog -remove_cells $tap_master $results/4_cts.v
