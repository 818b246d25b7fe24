proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    set root_of($net) $root
    return $root
}

proc cone_flops {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
            lappend flops $driver
        } elseif {$depth > 0} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend flops {*}[cone_flops [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $flops
}

proc ungated {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                return [ungated [[[$iterm getInst] findITerm A] getNet]]
            }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the register clock gate that a clock net hangs behind, through clock buffers, or "" for a free net
proc gate_of {net} {
    global gate_of_net
    if {[info exists gate_of_net($net)]} {
        return $gate_of_net($net)
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$driver getName]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set gate [gate_of [[$driver findITerm A] getNet]]
        }
    }
    set gate_of_net($net) $gate
    return $gate
}

# each register clock gate's bank: the mean late clock arrival of its flops against the free flops'
# mean, in ps at the loaded corner; returns {free_mean {gate mean offset flops} ...}
proc gated_bank_offsets {clock} {
    set free_sum 0.0
    set free_count 0
    array set sum {}
    array set count {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            continue
        }
        set gate [gate_of [[$inst findITerm CLK] getNet]]
        if {$gate eq ""} {
            set free_sum [expr {$free_sum + $time}]
            incr free_count
        } else {
            if {![info exists sum($gate)]} {
                set sum($gate) 0.0
                set count($gate) 0
            }
            set sum($gate) [expr {$sum($gate) + $time}]
            incr count($gate)
        }
    }
    if {$free_count == 0} {
        error "gated banks: no free $clock register"
    }
    set free_mean [expr {$free_sum / $free_count}]
    set ::free_register_count $free_count
    set result [list $free_mean]
    foreach gate [lsort [array names sum]] {
        set mean [expr {$sum($gate) / $count($gate)}]
        lappend result [list $gate $mean [expr {$mean - $free_mean}] $count($gate)]
    }
    return $result
}

# writes every gated bank's offset and returns the largest magnitude
proc report_gated_banks {file clock} {
    set offsets [gated_bank_offsets $clock]
    set free_mean [lindex $offsets 0]
    set out [open $file w]
    puts $out [format "%s: free registers' mean arrival %.1f ps" $clock $free_mean]
    set worst 0.0
    set gated 0
    foreach entry [lsort -real -index 2 [lrange $offsets 1 end]] {
        lassign $entry gate mean offset flops
        incr gated $flops
        puts $out [format "%-48s %5d flops  mean %6.1f ps  %+6.1f ps" $gate $flops $mean $offset]
        set worst [expr {max($worst, abs($offset))}]
    }
    set gates [expr {[llength $offsets] - 1}]
    set total [expr {$gated + $::free_register_count}]
    set sizes [lsort -integer [lmap entry [lrange $offsets 1 end] {lindex $entry 3}]]
    if {$gates > 0} {
        set ::gating_summary [format "%d of %d %s flops (%.1f%%) behind %d gates, %d to %d flops a gate (mean %.1f)" \
            $gated $total $clock [expr {100.0 * $gated / $total}] $gates [lindex $sizes 0] [lindex $sizes end] \
            [expr {double($gated) / $gates}]]
    } else {
        set ::gating_summary "no $clock flop behind a register clock gate"
    }
    puts $out $::gating_summary
    puts $out [format "largest offset %.1f ps" $worst]
    close $out
    return $worst
}

# the late arrival at a net's driver, or "" where the net has none
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set time [get_property $pin arrival_max_rise]
            if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
                return ""
            }
            return $time
        }
    }
    return ""
}

# the ungated nets of a clock's tree below its root buffer, {net places ...}, places being the centres of
# the net's cells in database units; with gates_only, only the nets that drive register clock gates alone,
# among which a gate can move and leave the free registers' clocks as they are
proc tree_taps {clock gates_only} {
    set root_nets {}
    foreach iterm [[[$::block findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set taps {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net in $root_nets || ![ungated $net] || [clock_root $net] ne $clock} {
            continue
        }
        set places {}
        set gates 1
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            lappend places {*}[centre $load]
            if {$load eq $inst} {
                continue
            }
            if {![string match ICG* [[$load getMaster] getName]]} {
                set gates 0
                continue
            }
            foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
                if {[[[$gated getInst] getMaster] isBlock]} {
                    set gates 0
                }
            }
        }
        if {$gates || !$gates_only} {
            lappend taps $net $places
        }
    }
    return $taps
}

# the distance in um from a cell to the nearest of the places
proc nearest {inst places} {
    lassign [centre $inst] x0 y0
    set distance 1e9
    foreach {x y} $places {
        set distance [expr {min($distance, (abs($x - $x0) + abs($y - $y0)) / double($::dbu))}]
    }
    return $distance
}

# how far, in ps summed over the banks, the gated banks lie beyond the target
proc bank_excess {offsets target} {
    set excess 0.0
    foreach entry [lrange $offsets 1 end] {
        set excess [expr {$excess + max(0.0, abs([lindex $entry 2]) - $target)}]
    }
    return $excess
}

# every cell that carries a clock, from the clock ports through buffers, inverters and clock gates to the
# registers' and macros' clock pins, by name
proc clock_cells {} {
    set cells [dict create]
    set nets {}
    foreach clock {core_clk fab_clk} {
        lappend nets [[$::block findBTerm $clock] getNet]
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $cells [$inst getName]]} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# a clock's register clock pins, macros aside, each with the register clock gate that it hangs behind or
# "" for a free register
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin [gate_of [[$inst findITerm CLK] getNet]]
        }
    }
    return $pins
}

# the offsets of gated_bank_offsets over a list from register_clock_pins, which the clock step times
# after every change it tries
proc bank_offsets {pins} {
    set free_sum 0.0
    set free_count 0
    set sums [dict create]
    set counts [dict create]
    foreach {pin gate} $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            continue
        }
        if {$gate eq ""} {
            set free_sum [expr {$free_sum + $time}]
            incr free_count
        } else {
            if {![dict exists $sums $gate]} {
                dict set sums $gate 0.0
            }
            dict set sums $gate [expr {[dict get $sums $gate] + $time}]
            dict incr counts $gate
        }
    }
    set free_mean [expr {$free_sum / $free_count}]
    set result [list $free_mean]
    foreach gate [lsort [dict keys $sums]] {
        set mean [expr {[dict get $sums $gate] / [dict get $counts $gate]}]
        lappend result [list $gate $mean [expr {$mean - $free_mean}] [dict get $counts $gate]]
    }
    return $result
}
