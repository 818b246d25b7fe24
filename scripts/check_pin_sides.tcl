#!/usr/bin/env tclsh
# usage: tclsh scripts/check_pin_sides.tcl LEF OUTLINE
# the block's LEF against its outline: its size equal to the outline's fixed die, and every signal pin on
# the edge and a layer that the pin plan gives its port; prints each misplaced pin and exits 1 on a fault

lassign $argv lef_file outline_file
if {$lef_file eq "" || $outline_file eq ""} {
    puts stderr "usage: tclsh scripts/check_pin_sides.tcl LEF OUTLINE"
    exit 2
}

# the plan, read in an interpreter of its own, and the die that its fixed core and the flow's margin give
set plan_reader [interp create -safe]
$plan_reader invokehidden source $outline_file
set pin_plan [$plan_reader eval {set pin_plan}]
set core_size [$plan_reader eval {set core_size}]
interp delete $plan_reader
set handle [open [file join [file dirname [info script]] .. flow config.tcl]]
set config [read $handle]
close $handle
if {[llength $core_size] != 2 || ![regexp -line {^set core_margin ([0-9.]+)$} $config -> core_margin]} {
    puts "FAIL the outline fixes no core size, or the flow's settings give no core margin"
    exit 1
}
set die_width [expr {[lindex $core_size 0] + 2 * $core_margin}]
set die_height [expr {[lindex $core_size 1] + 2 * $core_margin}]

set handle [open $lef_file]
set lines [split [read $handle] \n]
close $handle

set width ""
set height ""
set pins [dict create]
set pin ""
set use ""
set layer ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            if {[lindex $words 2] eq "BY"} {
                set width [lindex $words 1]
                set height [string trimright [lindex $words 3] ";"]
            }
        }
        PIN {
            set pin [lindex $words 1]
            set use ""
        }
        USE {
            if {$pin ne ""} {
                set use [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne "" && $use ni {POWER GROUND}} {
                dict lappend pins $pin [list $layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
if {$width eq "" || [dict size $pins] == 0} {
    puts "FAIL no SIZE or no signal pin read from $lef_file"
    exit 1
}

if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    puts [format "FAIL the block is %s by %s um, the outline's die %.3f by %.3f um (%s)" $width $height \
        $die_width $die_height $lef_file]
    exit 1
}

set misplaced 0
dict for {name shapes} $pins {
    set entry {}
    set best 0
    foreach {prefix edge layers} $pin_plan {
        if {[string match "${prefix}*" $name] && [string length $prefix] > $best} {
            set entry [list $edge $layers]
            set best [string length $prefix]
        }
    }
    if {$entry eq ""} {
        puts "pin $name has no planned edge"
        incr misplaced
        continue
    }
    lassign $entry edge layers
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set touches [dict create left [expr {$x0 <= 0.0005}] right [expr {abs($x1 - $width) <= 0.0005}] \
            bottom [expr {$y0 <= 0.0005}] top [expr {abs($y1 - $height) <= 0.0005}]]
        if {![dict get $touches $edge] || $layer ni $layers} {
            puts "pin $name: $layer shape ($x0 $y0 $x1 $y1) is not on the $edge edge on [join $layers { or }]"
            incr misplaced
        }
    }
}
if {$misplaced > 0} {
    puts "FAIL $misplaced of [dict size $pins] pins off their planned edge or layers ($lef_file)"
    exit 1
}
puts "PASS [dict size $pins] pins on their planned edges and layers ($lef_file, $width by $height um)"
