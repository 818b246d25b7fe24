proc cell_counts {} {
    set cells 0
    set area 0.0
    set dbu [$::block getDbUnitsPerMicron]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list $cells $area]
}

# the summary heads the report; paths and clocks follow
proc report_stage {file} {
    lassign [cell_counts] cells area
    set summary [list \
        "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps" \
        "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps" \
        "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps" \
        "hold tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps" \
        [format "cells %d, cell area %.1f um2 (taps and fillers aside)" $cells $area]]
    set report [open $file w]
    puts $report [join $summary \n]
    close $report
    foreach line $summary {
        puts "[file rootname [file tail $file]]: $line"
    }
    report_design_area >> $file
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach side {max min} {
            set report [open $file a]
            puts $report "\n$scene $side"
            close $report
            report_checks -path_delay $side -scenes $scene -group_path_count 1 -format slack_only >> $file
        }
    }
    report_clock_skew -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
}

# hold misses by the kind of pin they end at
proc report_hold_ends {file} {
    set kinds [dict create]
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0] {
        set pin [get_property $path endpoint]
        set cell [get_cells -of_objects $pin]
        set slack [get_property $path slack]
        if {[[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} {
            set kind "macro inputs"
        } else {
            set kind "register [get_property $pin lib_pin_name] pins"
        }
        dict incr kinds "$kind count"
        if {![dict exists $kinds "$kind worst"] || $slack < [dict get $kinds "$kind worst"]} {
            dict set kinds "$kind worst" $slack
        }
    }
    set report [open $file a]
    puts $report "\nhold misses by endpoint"
    foreach key [lsort [dict keys $kinds "* count"]] {
        set kind [string range $key 0 end-6]
        puts $report [format "%-28s %6d, worst %7.1f ps" $kind [dict get $kinds $key] [dict get $kinds "$kind worst"]]
    }
    close $report
}

# the worst setup slack, in ps, of the paths through a cell
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# the share of each Vt among the cells, taps and fillers aside, and the hold buffers
proc report_vt {file stage} {
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set hold 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            continue
        }
        incr cells
        dict incr counts $flavour
        if {[string match hold* [$inst getName]]} {
            incr hold
        }
    }
    set line [format "%s: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells, %d hold buffers" $stage \
        [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
        [expr {100.0 * [dict get $counts SL] / $cells}] $cells $hold]
    set report [open $file a]
    puts $report $line
    close $report
    puts $line
}

# every cell of the recovered Vt whose paths fell below the guard band goes back to LVT, worst first, and
# on to SLVT where the grade allows it and LVT still misses; returns the number of cells
proc restore_vt {flavour guard} {
    set late {}
    foreach inst [$::block getInsts] {
        if {![string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack < $guard} {
            lappend late [list $inst $slack]
        }
    }
    set count 0
    foreach entry [lsort -real -index 1 $late] {
        set inst [lindex $entry 0]
        if {[cell_slack $inst] >= $guard} {
            continue
        }
        regsub "_$flavour\$" [[$inst getMaster] getName] {} stem
        $inst swapMaster [[ord::get_db] findMaster ${stem}_L]
        incr count
        set faster [get_lib_cells -quiet ${stem}_SL]
        if {[cell_slack $inst] < 0 && [llength $faster] > 0 && ![get_property $faster dont_use]} {
            $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
        }
    }
    return $count
}
