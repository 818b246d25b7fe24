#!/usr/bin/env tclsh
# usage: tclsh scripts/eco_hooks.tcl SYNTH.v ROUTED.v
# every load that synthesis gave a metal-change hook (an instance of tie_low) must still sit on the hook's
# net in the routed base, or a change that drives that net will miss it

lassign $argv synth_file routed_file
if {$routed_file eq ""} {
    puts stderr "usage: tclsh scripts/eco_hooks.tcl SYNTH.v ROUTED.v"
    exit 2
}

# statements of each module: {master name {pin net ...}}
proc read_modules {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set modules [dict create]
    set position 0
    while {[regexp -indices -start $position -line {^module\s+([^\s(]+)} $text -> name_range]} {
        set name [string range $text {*}$name_range]
        set header_end [string first "\);" $text [lindex $name_range 1]]
        set end [string first "endmodule" $text $header_end]
        set body [string range $text [expr {$header_end + 2}] [expr {$end - 1}]]
        set position [expr {$end + 9}]
        set cells {}
        foreach statement [split $body \;] {
            set statement [string trim $statement]
            if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance pins]} {
                continue
            }
            if {$master in {input output inout wire assign reg supply0 supply1}} {
                continue
            }
            set connections [dict create]
            foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
                dict set connections $pin [string trimleft $net \\]
            }
            lappend cells [list $master [string trimleft $instance \\] $connections]
        }
        dict set modules $name $cells
    }
    return $modules
}

# hooks of the synthesized netlist, walked down from the top: {path loads}, each load {instance pin master}
proc find_hooks {modules module prefix} {
    set hooks {}
    foreach cell [dict get $modules $module] {
        lassign $cell master instance connections
        if {$master eq "tie_low"} {
            set net [dict get $connections low]
            set loads {}
            foreach other [dict get $modules $module] {
                lassign $other other_master other_instance other_connections
                if {$other_instance eq $instance} {
                    continue
                }
                dict for {pin other_net} $other_connections {
                    if {$other_net eq $net} {
                        lappend loads [list $prefix$other_instance $pin $other_master]
                    }
                }
            }
            lappend hooks [list $prefix$instance $loads]
        } elseif {[dict exists $modules $master]} {
            lappend hooks {*}[find_hooks $modules $master $prefix$instance/]
        }
    }
    return $hooks
}

set synth [read_modules $synth_file]
set top ""
foreach name [dict keys $synth] {
    set used 0
    dict for {other cells} $synth {
        foreach cell $cells {
            if {[lindex $cell 0] eq $name} {
                set used 1
            }
        }
    }
    if {!$used} {
        set top $name
    }
}
set hooks [find_hooks $synth $top ""]
if {[llength $hooks] == 0} {
    puts "FAIL no tie_low hook in $synth_file"
    exit 1
}

# the routed netlist is flat
set routed [dict create]
foreach cell [dict get [read_modules $routed_file] $top] {
    lassign $cell master instance connections
    dict set routed $instance [list $master $connections]
}

set faults {}
set figures {}
foreach hook $hooks {
    lassign $hook path loads
    set tie [lsearch -inline -glob [dict keys $routed] $path/*]
    if {$tie eq ""} {
        lappend faults "hook $path has no tie cell in the routed netlist"
        continue
    }
    set hook_net [lindex [dict values [lindex [dict get $routed $tie] 1]] 0]
    if {$hook_net eq ""} {
        lappend faults "hook $path: its tie cell drives nothing"
        continue
    }
    set kept 0
    foreach load $loads {
        lassign $load instance pin master
        if {![dict exists $routed $instance]} {
            lappend faults "hook $path: load $instance ($master) is gone"
            continue
        }
        lassign [dict get $routed $instance] routed_master connections
        set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
        if {$net ne $hook_net} {
            lappend faults "hook $path: $instance/$pin is on '$net' instead of '$hook_net'"
            continue
        }
        incr kept
    }
    lappend figures "$path $kept of [llength $loads] loads"
}

foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults] > 0} {
    set more [expr {[llength $faults] > 1 ? ", and [expr {[llength $faults] - 1}] more" : ""}]
    puts "FAIL [lindex $faults 0]$more; [join $figures {, }] on the hook net"
    exit 1
}
puts "PASS [join $figures {, }] on the hook net"
