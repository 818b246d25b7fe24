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

# gated banks
# a bank whose mean clock arrival lies more than the target from the free registers' is mended here, so
# that routing cannot carry it past the tree's skew target. The tree builder hangs the gates on nets that
# drive gates alone, and three changes move a bank: such a net whose banks all lie to one side is fed from
# another ungated net of the tree, a gate moves to another net of gates, and a gate still off gets a small
# buffer ahead of it, fed from a net of gates when its bank is early and from any ungated net when it is
# late. Every change is timed and kept only if it brings the banks' excess over the target down, because a
# cell that moves also loads its new net and unloads its old one, and with them the other banks on both.
# Each tap is chosen by query among the nets near the cell, by their drivers' arrival
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc offset_of {offsets gate} {
    foreach entry [lrange $offsets 1 end] {
        if {[lindex $entry 0] eq $gate} {
            return [lindex $entry 2]
        }
    }
    return 0.0
}

# the banks beyond the target, {gate offset ...}, the furthest off first
proc banks_off {offsets} {
    set order {}
    foreach entry [lrange $offsets 1 end] {
        set offset [lindex $entry 2]
        if {abs($offset) > $::gated_bank_target && ![dict exists $::port_gates [lindex $entry 0]]} {
            lappend order [list [lindex $entry 0] $offset [expr {abs($offset)}]]
        }
    }
    set banks {}
    foreach entry [lsort -real -decreasing -index 2 $order] {
        lappend banks {*}[lrange $entry 0 1]
    }
    return $banks
}

# the tap net that would bring a bank nearest the mean when a cell's clock pin moves to it, for at least
# 2 ps of gain, or ""
proc best_tap {cell pin_name offset taps tried} {
    set from [[$cell findITerm $pin_name] getNet]
    set start [driver_arrival $from]
    set best ""
    set best_cost 1e18
    foreach {net places} $taps {
        if {$net eq $from || $net in $tried} {
            continue
        }
        set shifted [expr {$offset + [driver_arrival $net] - $start}]
        set cost [expr {abs($shifted) + $::tap_weight * [nearest $cell $places]}]
        if {$cost < $best_cost && abs($shifted) < abs($offset) - 2.0} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

if {[info exists gated_bank_target]} {
    set offset [report_gated_banks $reports/4_cts_gated_banks_built.txt core_clk]
    puts [format "clock tree: gated banks' mean arrival within %.1f ps of the free registers' as built" $offset]
    set bank_report [open $reports/4_cts_bank_changes.txt w]

    # a micron from the nearest pin of a tap net is priced like a quarter of a picosecond of arrival; the
    # buffer is the smallest, so that its input loads its net least
    set tap_weight 0.25
    set bank_buffer BUFx2_ASAP7_75t_L

    # a gate whose enable comes from an input port keeps its clock, because the port's budget and its hold
    # count from the registers' mean arrival and a later gate clock would cost hold buffers on that path
    set port_gates [dict create]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    foreach cell [get_fanout -from $inputs -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
            dict set port_gates [$inst getName] 1
        }
    }

    foreach clock {core_clk fab_clk} {
        set pins [register_clock_pins $clock]
        set offsets [bank_offsets $pins]
        set excess [bank_excess $offsets $gated_bank_target]
        puts $bank_report [format "%s: %.1f ps beyond %s ps over the banks at the start" $clock $excess $gated_bank_target]

        # the three kinds of change twice over, since each opens moves for the others, each time on wires
        # estimated afresh, because the estimate that follows a moved pin differs from a new one by a few ps
        foreach sweep {1 2} {
            estimate_parasitics -placement
            set offsets [bank_offsets $pins]
            set excess [bank_excess $offsets $gated_bank_target]

            # nets of gates whose banks all lie to one side, fed from another net
            set failed [dict create]
            for {set round 0} {$round < 3} {incr round} {
                foreach {net places} [tree_taps $clock 1] {
                    set low 1e9
                    set high -1e9
                    set held 0
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            set gate [[$iterm getInst] getName]
                            set held [expr {$held || [dict exists $port_gates $gate]}]
                            set offset [offset_of $offsets $gate]
                            set low [expr {min($low, $offset)}]
                            set high [expr {max($high, $offset)}]
                        }
                    }
                    set centre [expr {($low + $high) / 2}]
                    if {$held || max(abs($low), abs($high)) <= $gated_bank_target || abs($centre) < 4.0} {
                        continue
                    }
                    set driver [driver_of $net]
                    set tried [expr {[dict exists $failed $net] ? [dict get $failed $net] : {}}]
                    set to [best_tap $driver A $centre [tree_taps $clock 0] $tried]
                    if {$to eq ""} {
                        continue
                    }
                    set input [$driver findITerm A]
                    set from [$input getNet]
                    $input disconnect
                    $input connect $to
                    set trial [bank_offsets $pins]
                    if {[bank_excess $trial $gated_bank_target] < $excess - 0.5} {
                        set offsets $trial
                        set excess [bank_excess $offsets $gated_bank_target]
                        puts $bank_report [format "%-48s %+6.1f to %+6.1f ps, fed from %s for %s" [$net getName] $low $high \
                            [$to getName] [$from getName]]
                    } else {
                        $input disconnect
                        $input connect $from
                        dict lappend failed $net $to
                    }
                }
            }

            # gates moved among the nets of gates, each bank until four of its taps have failed or none is left
            set taps [tree_taps $clock 1]
            set failed [dict create]
            set spent [dict create]
            while {1} {
                set change ""
                foreach {name offset} [banks_off $offsets] {
                    set tried [expr {[dict exists $failed $name] ? [dict get $failed $name] : {}}]
                    if {[llength $tried] >= 4 || [dict exists $spent $name]} {
                        continue
                    }
                    set to [best_tap [$block findInst $name] CLK $offset $taps $tried]
                    if {$to eq ""} {
                        dict set spent $name 1
                        continue
                    }
                    set change [list $name $offset $to]
                    break
                }
                if {$change eq ""} {
                    break
                }
                lassign $change name offset to
                set clock_pin [[$block findInst $name] findITerm CLK]
                set from [$clock_pin getNet]
                $clock_pin disconnect
                $clock_pin connect $to
                set trial [bank_offsets $pins]
                if {[bank_excess $trial $gated_bank_target] < $excess - 0.5} {
                    set offsets $trial
                    set excess [bank_excess $offsets $gated_bank_target]
                    puts $bank_report [format "%-48s %+6.1f ps, gate on %s for %s" $name $offset [$to getName] [$from getName]]
                } else {
                    $clock_pin disconnect
                    $clock_pin connect $from
                    dict lappend failed $name $to
                }
            }

            # buffers ahead of the gates still off, each fed from the best of four nets; a late bank needs a
            # net earlier by the buffer's own delay as well, which only the upper nets offer
            set all_taps [tree_taps $clock 0]
            set gate_taps [tree_taps $clock 1]
            foreach {name offset} [banks_off $offsets] {
                set offset [offset_of $offsets $name]
                if {abs($offset) <= $gated_bank_target} {
                    continue
                }
                set taps [expr {$offset > 0 ? $all_taps : $gate_taps}]
                set clock_pin [[$block findInst $name] findITerm CLK]
                set buffer [driver_of [$clock_pin getNet]]
                set inserted 0
                if {![string match *bank_clock_buffer* [$buffer getName]]} {
                    insert_buffer -buffer_cell $bank_buffer -load_pins [get_pins [string map {\\ {}} $name]/CLK] \
                        -buffer_name bank_clock_buffer -net_name bank_clock
                    detailed_placement
                    set buffer [driver_of [$clock_pin getNet]]
                    set inserted 1
                }
                set input [$buffer findITerm A]
                set from [$input getNet]
                set base [bank_offsets $pins]
                set best $from
                set best_offsets $base
                set tried {}
                for {set try 0} {$try < 4} {incr try} {
                    set to [best_tap $buffer A [offset_of $base $name] $taps $tried]
                    if {$to eq ""} {
                        break
                    }
                    lappend tried $to
                    $input disconnect
                    $input connect $to
                    set trial [bank_offsets $pins]
                    if {[bank_excess $trial $gated_bank_target] < [bank_excess $best_offsets $gated_bank_target]} {
                        set best $to
                        set best_offsets $trial
                    }
                    $input disconnect
                    $input connect $from
                }
                if {[bank_excess $best_offsets $gated_bank_target] < $excess - 0.5} {
                    $input disconnect
                    $input connect $best
                    set offsets $best_offsets
                    set excess [bank_excess $offsets $gated_bank_target]
                    puts $bank_report [format "%-48s %+6.1f ps, buffer on %s, %+6.1f ps" $name $offset [$best getName] \
                        [offset_of $offsets $name]]
                } elseif {$inserted} {
                    set buffer_net [$clock_pin getNet]
                    $clock_pin disconnect
                    $clock_pin connect $from
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $buffer_net
                    set offsets [bank_offsets $pins]
                    set excess [bank_excess $offsets $gated_bank_target]
                }
            }
        }
        puts $bank_report [format "%s: %.1f ps beyond %s ps over the banks after the changes" $clock $excess $gated_bank_target]
    }
    close $bank_report
    detailed_placement
    estimate_parasitics -placement
    set offset [report_gated_banks $reports/4_cts_gated_banks_tree.txt core_clk]
    puts [format "clock tree: gated banks' mean arrival within %.1f ps of the free registers' before repair (target %s)" \
        $offset $gated_bank_target]
}

# timing repair behind the tree
# the constraints are read again now that the tree stands, so that the port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# early clock for broadcast registers
# an outline may name registers whose outputs fan out over a whole unit: each takes the clock from the
# net ahead of its leaf buffer, one level up the tree, so that the paths from it to its loads gain the
# leaf's delay, and hold repair pads the few short paths that leave it
if {[info exists outline_early_registers]} {
    set early_report [open $reports/4_cts_early_registers.txt w]
    set moved 0
    foreach pattern $outline_early_registers {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            incr matched
            set clock_pin [$inst findITerm CLK]
            set leaf_net [$clock_pin getNet]
            set leaf_buffer ""
            foreach iterm [$leaf_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set leaf_buffer [$iterm getInst]
                }
            }
            if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ne $clock_buffer} {
                error "early registers: [$inst getName] hangs on [$leaf_net getName], which no $clock_buffer drives"
            }
            set upper_net [[$leaf_buffer findITerm A] getNet]
            set pin_name "[$inst getName]/CLK"
            set before [late_arrival [get_pins $pin_name]]
            $clock_pin disconnect
            $clock_pin connect $upper_net
            estimate_parasitics -placement
            set after [late_arrival [get_pins $pin_name]]
            puts $early_report [format "%-40s %s -> %s, clock arrival %.1f -> %.1f ps" [$inst getName] \
                [$leaf_net getName] [$upper_net getName] $before $after]
            incr moved
        }
        if {$matched == 0} {
            close $early_report
            error "early registers: no register matches $pattern"
        }
    }
    close $early_report
    puts "clock tree: $moved broadcast registers take the clock one level up the tree"
}

report_stage $reports/4_cts_before_repair.txt
report_hold_ends $reports/4_cts_before_repair.txt

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $setup_repair_utilization

# leakage recovery
# logic cells go to the recovery's Vt in rounds, those with the most setup slack first, for as long as
# every path through them keeps the guard band. A round that took a path below it gives back half of that
# path's new cells at a time until the path is above it again. Clock cells, flops, spare cells and port
# buffers keep their Vt, so that the tree's balance, the scan chains and the spare map stay as stepping
# A's, and so do the cells on the functional ports' paths, whose budgets the neighbours count on
if {[info exists leakage_flavour]} {
    # cells that keep their Vt
    set kept [clock_cells]
    set functional_inputs {}
    set functional_outputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend functional_inputs $port
        }
    }
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend functional_outputs $port
        }
    }
    foreach cell [concat [get_fanout -from $functional_inputs -only_cells] [get_fanin -to $functional_outputs -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} {
            dict set kept [$inst getName] 1
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
            foreach iterm [[$bterm getNet] getITerms] {
                dict set kept [[$iterm getInst] getName] 1
            }
        }
    }

    # logic cells with a twin of the recovery's Vt
    set masters [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] || [regexp {^(TAP|FILL|DECAP|TIE|ICG)} $master]} {
            continue
        }
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || [string match spare_* $name] ||
                [dict exists $kept $name]} {
            continue
        }
        # a cell on no timed path, such as the scan enable's buffer tree under case analysis, keeps its Vt:
        # the flow sees neither its slack nor its slew, and the sign-off found RVT inverters there 43 ps
        # over the slew limit
        if {[cell_slack $inst] >= 1e29} {
            continue
        }
        set twin [[ord::get_db] findMaster $stem$leakage_flavour]
        if {$twin ne "NULL"} {
            dict set masters $inst [list [$inst getMaster] $twin]
        }
    }

    # rounds for the cells this many ps above the band
    set setup_before [sta::worst_slack_cmd max]
    set pending [dict keys $masters]
    set swapped 0
    foreach step {300 150 75 40 20} {
        set round {}
        set rest {}
        foreach inst $pending {
            if {[cell_slack $inst] >= $leakage_guard_band + $step} {
                lappend round $inst
            } else {
                lappend rest $inst
            }
        }
        set pending $rest
        foreach inst $round {
            $inst swapMaster [lindex [dict get $masters $inst] 1]
        }
        set late {}
        foreach inst $round {
            set slack [cell_slack $inst]
            if {$slack < $leakage_guard_band} {
                lappend late [list $inst $slack]
            }
        }
        set back [dict create]
        while {[llength $late] > 0} {
            # the new cells of one path share its slack
            set paths [dict create]
            foreach entry $late {
                lassign $entry inst slack
                dict lappend paths [format %.3f $slack] $inst
            }
            dict for {slack cells} $paths {
                foreach {inst other} $cells {
                    $inst swapMaster [lindex [dict get $masters $inst] 0]
                    dict set back $inst 1
                }
            }
            set still {}
            foreach entry $late {
                set inst [lindex $entry 0]
                if {![dict exists $back $inst]} {
                    set slack [cell_slack $inst]
                    if {$slack < $leakage_guard_band} {
                        lappend still [list $inst $slack]
                    }
                }
            }
            set late $still
        }
        incr swapped [expr {[llength $round] - [dict size $back]}]
    }

    # a cell given back changes the load on its neighbours' paths, which can leave a few under the band
    set restored [restore_vt $leakage_flavour $leakage_guard_band]
    set line [format "clock tree: %d of %d cells to %s, %d back under the guard band of %s ps, setup wns %.1f to %.1f ps" \
        [expr {$swapped - $restored}] [dict size $masters] $leakage_flavour $restored $leakage_guard_band \
        [sta::format_time $setup_before 1] [sta::format_time [sta::worst_slack_cmd max] 1]]
    append line [format "\nclock tree: hold wns %.1f ps, tns %.1f ps before hold repair" \
        [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
    set report [open $reports/4_cts_leakage.txt w]
    puts $report $line
    close $report
    puts $line
}

repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/4_cts.txt
if {[info exists leakage_flavour]} {
    report_vt $reports/4_cts_leakage.txt "clock tree"
}
set offset [report_gated_banks $reports/4_cts_gated_banks.txt core_clk]
puts [format "clock tree: gated banks' mean arrival within %.1f ps of the free registers' (target %d)" \
    $offset $clock_max_skew]
check_supplies

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog -remove_cells $tap_master $results/4_cts.v
