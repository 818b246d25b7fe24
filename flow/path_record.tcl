# worst paths of the routed, extracted layout for the run record, one corner and one mode a session
# (VIEW_CORNER, VIEW_SDC): each path by start and end unit, logic depth, and its cell and wire delay and
# clock skew; PATH_DELAY is max for setup and min for hold, and the session that reads hold at the fast
# corner in the functional mode also counts the hold buffers by the unit that they serve
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

read_spef $results/6_final.spef
set corner [lindex $corner_process 0]
set path_delay $::env(PATH_DELAY)
set path_count 5

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(spare_[A-Za-z0-9]+)_} $name]} {
        return spares
    }
    return top
}

# the report lists each pin with its increment: an output pin's is a cell delay, an input pin's a wire
# delay; the clock network delay lines give the launch and capture latencies
proc path_figures {text} {
    set latencies {}
    set cell 0.0
    set wire 0.0
    set depth 0
    set start ""
    set end ""
    set in_data 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
            lappend latencies $delay
            set in_data [expr {[llength $latencies] == 1}]
            continue
        }
        # a path under a max or min delay alone has no clock lines: its data start at the first pin
        if {[llength $latencies] == 0 && $start eq "" && [regexp {^\s*0\.0\s+0\.0\s+[\^v]\s} $line]} {
            set in_data 1
        }
        if {[regexp {data arrival time} $line]} {
            set in_data 0
            continue
        }
        if {!$in_data} {
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay pin master]} {
            continue
        }
        if {$start eq ""} {
            set start $pin
            continue
        }
        set end $pin
        set direction [get_property [get_pins $pin] direction]
        if {$direction eq "output"} {
            set cell [expr {$cell + $delay}]
            incr depth
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    if {[llength $latencies] ni {0 2} || $start eq "" || $end eq ""} {
        error "path record: a path report could not be read:\n$text"
    }
    if {[llength $latencies] == 2} {
        lassign $latencies launch capture
        set skew [format %+.1f [expr {$capture - $launch}]]
    } else {
        set skew none
    }
    # the launch flop's clock-to-output is a cell delay but no logic level
    incr depth -1
    return [list $start $end $depth $cell $wire $skew]
}

set out [open $::env(PATH_REPORT) w]
puts $out [format "worst %s paths at %s, %s" [dict get {max setup min hold} $path_delay] $corner \
    [file tail $::env(VIEW_SDC)]]
puts $out [format "%-3s %8s  %-16s %-16s %5s %8s %8s %8s  %s" \
    rank slack start_unit end_unit depth cell_ps wire_ps skew_ps endpoint]
# the worst of every path group, sorted together
set paths [find_timing_paths -path_delay $path_delay -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$path_count - 1}]]
if {[llength $paths] == 0} {
    error "path record: no $path_delay path"
}
set rank 0
foreach path $paths {
    incr rank
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    tee -variable text [list report_checks -path_delay $path_delay -from $startpoint -to $endpoint \
        -fields {input_pins} -digits 1]
    lassign [path_figures $text] start end depth cell wire skew
    puts $out [format "%-3d %+8.1f  %-16s %-16s %5d %8.1f %8.1f %8s  %s" $rank \
        [get_property $path slack] [unit_of $start] [unit_of $end] $depth $cell $wire $skew $endpoint]
}

# hold buffers by the unit of the first load that is no hold buffer
if {$path_delay eq "min" && [string match *func* [file tail $::env(VIEW_SDC)]]} {
    set counts [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr total
        set seen {}
        set current $inst
        set unit ""
        while {$unit eq ""} {
            set output ""
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} {
                set unit unconnected
                break
            }
            set next ""
            foreach iterm [$output getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    set next $load
                } else {
                    set unit [unit_of [$load getName]]
                    break
                }
            }
            if {$unit eq "" && [llength [$output getBTerms]] > 0} {
                set unit ports
            }
            if {$unit eq ""} {
                if {$next eq "" || [lsearch $seen $next] >= 0} {
                    set unit unconnected
                } else {
                    lappend seen $next
                    set current $next
                }
            }
        }
        dict incr counts $unit
    }
    puts $out ""
    puts $out "hold buffers by the unit they serve: $total"
    foreach unit [lsort [dict keys $counts]] {
        puts $out [format "  %-16s %6d" $unit [dict get $counts $unit]]
    }
}
close $out
puts "path record: $::env(PATH_REPORT)"
