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
