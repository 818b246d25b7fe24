# the focus check's floors on the routed layout
# Setup repair during the layout works to each path's whole budget, and hold repair puts its buffers at D
# pins that port paths share with paths from registers, so a routed layout can keep less than a focus
# path's floor (specification, Focus paths), and the tree's gated banks drift from where the clock step
# left them. Here the port budgets are shortened by their floor and a focus path with a floor of its own
# gets a maximum delay of the period less that floor, each with a margin for the drift to the sign-off's
# extraction; setup repair mends only the paths that then fail, hold is repaired against the real
# budgets; before that, a gated bank that lies near the skew bound has its gate moved on the tree. Every
# net whose cells or pins changed is routed again.
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] trace.tcl]

set port_focus_floor 55
set floor_margin 10
set port_repair_margin [expr {$port_focus_floor + $floor_margin}]
set bank_repair_bound [expr {$clock_max_skew - 8.0}]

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

remove_fillers

# gated banks near the bound
# a bank that lies beyond the bound less a margin for the drift to the sign-off's extraction has its gate's
# clock pin moved to another net of the tree whose driver arrives nearer the time that the bank needs, the
# nearest such nets first, or failing that the gate's drive changed by one size; a change stays only if it
# lowers the banks' excess over the bound. A late gate whose enable comes from an input port may move
# earlier, which only adds hold margin to the port's path, but an early one keeps its clock
proc offset_of {offsets gate} {
    foreach entry [lrange $offsets 1 end] {
        if {[lindex $entry 0] eq $gate} {
            return [lindex $entry 2]
        }
    }
    error "floor repair: no bank of $gate"
}

proc port_gate {gate} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    foreach cell [get_fanout -from $inputs -only_cells] {
        if {[get_full_name $cell] eq [string map {\\ {}} $gate]} {
            return 1
        }
    }
    return 0
}

set tap_weight 0.25
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
foreach clock {core_clk fab_clk} {
    set pins [register_clock_pins $clock]
    set offsets [bank_offsets $pins]
    set taps [tree_taps $clock 0]
    foreach entry [lrange $offsets 1 end] {
        lassign $entry gate mean offset
        set offset [offset_of $offsets $gate]
        if {abs($offset) <= $bank_repair_bound || ($offset < 0 && [port_gate $gate])} {
            continue
        }
        set inst [$block findInst $gate]
        set clock_pin [$inst findITerm CLK]
        set from [$clock_pin getNet]
        set start [driver_arrival $from]
        set ranked {}
        foreach {net places} $taps {
            set arrival [driver_arrival $net]
            if {$net eq $from || $arrival eq ""} {
                continue
            }
            set shifted [expr {$offset + $arrival - $start}]
            if {abs($shifted) < abs($offset) - 2.0} {
                lappend ranked [list $net [expr {abs($shifted) + $tap_weight * [nearest $inst $places]}]]
            }
        }
        set best ""
        set best_excess [bank_excess $offsets $bank_repair_bound]
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 3] {
            set net [lindex $candidate 0]
            $clock_pin disconnect
            $clock_pin connect $net
            set trial [bank_offsets $pins]
            if {[bank_excess $trial $bank_repair_bound] < $best_excess - 0.5} {
                set best $net
                set best_excess [bank_excess $trial $bank_repair_bound]
            }
            $clock_pin disconnect
            $clock_pin connect $from
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect $best
            set offsets [bank_offsets $pins]
            puts [format "floor repair: %s moved from %s to %s, bank %+.1f to %+.1f ps" $gate [$from getName] \
                [$best getName] $offset [offset_of $offsets $gate]]
            continue
        }
        set master [$inst getMaster]
        if {![regexp {^(ICGx[0-9]+)_(.*)$} [$master getName] -> size flavour]} {
            continue
        }
        set index [lsearch $gate_sizes $size]
        set next [expr {$offset > 0 ? $index + 1 : $index - 1}]
        if {$index < 0 || $next < 0 || $next >= [llength $gate_sizes]} {
            continue
        }
        set other [[ord::get_db] findMaster [lindex $gate_sizes $next]_$flavour]
        if {$other eq "NULL"} {
            continue
        }
        $inst swapMaster $other
        set trial [bank_offsets $pins]
        if {[bank_excess $trial $bank_repair_bound] < [bank_excess $offsets $bank_repair_bound] - 0.5} {
            set offsets $trial
            puts [format "floor repair: %s %s to %s, bank %+.1f to %+.1f ps" $gate [$master getName] \
                [$other getName] $offset [offset_of $offsets $gate]]
        } else {
            $inst swapMaster $master
        }
    }
    set worst 0.0
    foreach entry [lrange $offsets 1 end] {
        set worst [expr {max($worst, abs([lindex $entry 2]))}]
    }
    puts [format "floor repair: %s gated banks within %.1f ps" $clock $worst]
}

# port budgets less the margin, in the functional mode, against the mean arrival that the constraints use
source /opt/signoff/sdc.tcl
set_mode func
set core_outside [at_mean_arrival core_clk]
set port_budgets [list \
    input {det_valid det_last det_data[*]} 440 \
    input {trk_ready} 500 \
    output {det_ready} 440 \
    output {trk_valid trk_last trk_data[*]} 500]
proc set_port_budgets {extra} {
    foreach {direction ports budget} $::port_budgets {
        set delay [expr {$budget + $extra}]
        if {$direction eq "input"} {
            set_input_delay {*}$::core_outside -max $delay [get_ports $ports]
        } else {
            set_output_delay {*}$::core_outside -max $delay [get_ports $ports]
        }
    }
}
set_port_budgets $port_repair_margin

# focus paths with a floor of their own, from the stepping's file
set floor_paths {}
foreach {label selection} $timing_focus {
    set floor [dict get $timing_focus_floor $label]
    if {$floor <= 0} {
        continue
    }
    set options {}
    foreach {option patterns} $selection {
        lappend options $option [get_cells $patterns]
    }
    set_max_delay [expr {$core_period - $floor - $floor_margin}] {*}$options
    lappend floor_paths $options
}
# hold repair can put its buffers back on a port path that setup repair has just mended, since a gate's
# clock that runs ahead of the mean leaves its enable little hold margin, so the two take turns twice
proc set_floor_budgets {} {
    set_port_budgets $::port_repair_margin
    foreach {label selection} $::timing_focus {
        set floor [dict get $::timing_focus_floor $label]
        if {$floor > 0} {
            set options {}
            foreach {option patterns} $selection {
                lappend options $option [get_cells $patterns]
            }
            set_max_delay [expr {$::core_period - $floor - $::floor_margin}] {*}$options
        }
    }
}
proc set_real_budgets {} {
    set_port_budgets 0
    foreach options $::floor_paths {
        unset_path_exceptions {*}$options -setup
    }
}
puts [format "floor repair: worst slack with the floors as budgets %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -setup_margin 0 -max_utilization $setup_repair_utilization
set_real_budgets
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_floor_budgets
puts [format "floor repair: worst slack with the floors as budgets after hold repair %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_utilization $setup_repair_utilization
set_real_budgets
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_floor_budgets
puts [format "floor repair: worst slack with the floors as budgets at the end %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
set_real_budgets
puts [format "floor repair: worst slack with the real budgets: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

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
puts "floor repair: [dict size $touched] nets routed again"

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/floor_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $reports/floor_repair_drc.rpt]} {
    set handle [open $reports/floor_repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set summary [open $reports/5_repair.txt w]
puts $summary "nets routed again [dict size $touched]\nrouter violations $violations"
close $summary
puts "floor repair: $violations router violations"
check_placement -verbose

write_db $results/5_repair.odb
write_def $results/5_repair.def
