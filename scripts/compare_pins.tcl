proc fail {status message} {
    puts "FAIL $message"
    exit $status
}

# coordinates are kept as integers of 0.1 nm, so that 150.12 and 150.120 compare equal
proc position {value where} {
    if {![string is double -strict $value]} {
        fail 2 "$where: $value is not a number"
    }
    return [expr {round($value * 10000)}]
}

proc microns {position} {
    return [format %.3f [expr {$position / 10000.0}]]
}

proc shape_text {shape} {
    lassign $shape layer left bottom right top
    return "$layer [microns $left] [microns $bottom] [microns $right] [microns $top]"
}

proc read_macro {path} {
    if {[catch {open $path r} channel]} {
        fail 2 "cannot read $path: $channel"
    }
    set macro ""
    set origin {0 0}
    set pins [dict create]
    set shape_count 0
    set state outside
    set line_number 0

    while {[gets $channel line] >= 0} {
        incr line_number
        set where "$path line $line_number"
        regsub {#.*} $line {} line
        set tokens [regexp -all -inline {\S+} $line]
        if {[llength $tokens] == 0} {
            continue
        }
        set keyword [lindex $tokens 0]

        switch $state {
            outside {
                if {$keyword ne "MACRO"} {
                    continue
                }
                if {$macro ne ""} {
                    fail 2 "$where: a second MACRO [lindex $tokens 1] after $macro"
                }
                set macro [lindex $tokens 1]
                set state macro
            }
            macro {
                switch $keyword {
                    SIZE {
                        if {[llength $tokens] != 5 || [lindex $tokens 2] ne "BY" || [lindex $tokens 4] ne ";"} {
                            fail 2 "$where: SIZE not understood: [string trim $line]"
                        }
                        set size [list [position [lindex $tokens 1] $where] [position [lindex $tokens 3] $where]]
                    }
                    ORIGIN {
                        if {[llength $tokens] != 4 || [lindex $tokens 3] ne ";"} {
                            fail 2 "$where: ORIGIN not understood: [string trim $line]"
                        }
                        set origin [list [position [lindex $tokens 1] $where] [position [lindex $tokens 2] $where]]
                    }
                    PIN {
                        set pin [lindex $tokens 1]
                        if {[dict exists $pins $pin]} {
                            fail 2 "$where: pin $pin is defined twice"
                        }
                        set direction none
                        set use none
                        set ports {}
                        set state pin
                    }
                    OBS {
                        set state obstruction
                    }
                    END {
                        if {[lindex $tokens 1] ne $macro} {
                            fail 2 "$where: END [lindex $tokens 1] inside MACRO $macro"
                        }
                        set state done
                    }
                }
            }
            pin {
                switch $keyword {
                    DIRECTION {
                        set direction [lrange $tokens 1 end-1]
                    }
                    USE {
                        set use [lrange $tokens 1 end-1]
                    }
                    PORT {
                        set layer ""
                        set shapes {}
                        set state port
                    }
                    END {
                        if {[lindex $tokens 1] ne $pin} {
                            fail 2 "$where: END [lindex $tokens 1] inside PIN $pin"
                        }
                        dict set pins $pin [list $direction $use [lsort $ports]]
                        set state macro
                    }
                }
            }
            port {
                if {$keyword eq "LAYER" && [llength $tokens] == 3 && [lindex $tokens 2] eq ";"} {
                    set layer [lindex $tokens 1]
                } elseif {$keyword eq "RECT" && [llength $tokens] == 6 && [lindex $tokens 5] eq ";" && $layer ne ""} {
                    lassign [lrange $tokens 1 4] x1 y1 x2 y2
                    set x1 [position $x1 $where]
                    set y1 [position $y1 $where]
                    set x2 [position $x2 $where]
                    set y2 [position $y2 $where]
                    lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                    incr shape_count
                } elseif {$tokens eq "END"} {
                    lappend ports [lsort $shapes]
                    set state pin
                } else {
                    fail 2 "$where: line in PORT of pin $pin not understood: [string trim $line]"
                }
            }
            obstruction {
                if {$tokens eq "END"} {
                    set state macro
                }
            }
        }
    }
    close $channel

    if {$macro eq ""} {
        fail 2 "$path has no MACRO"
    }
    if {$state ne "done"} {
        fail 2 "$path ends inside MACRO $macro"
    }
    if {![info exists size]} {
        fail 2 "$path has no SIZE in MACRO $macro"
    }
    if {[dict size $pins] == 0} {
        fail 2 "$path has no PIN in MACRO $macro"
    }
    return [dict create macro $macro size $size origin $origin pins $pins shapes $shape_count]
}

proc outline_text {view} {
    lassign [dict get $view size] width height
    return "[microns $width] by [microns $height] um"
}

# shapes on one side only, each duplicate counted
proc only_in {shapes others} {
    set result {}
    foreach shape $shapes {
        set index [lsearch -exact $others $shape]
        if {$index < 0} {
            lappend result $shape
        } else {
            set others [lreplace $others $index $index]
        }
    }
    return $result
}

if {$argc != 2} {
    fail 2 "usage: tclsh compare_pins.tcl BASE.lef GRADE.lef"
}
lassign $argv base_path grade_path
set base [read_macro $base_path]
set grade [read_macro $grade_path]

foreach label {base grade} path [list $base_path $grade_path] view [list $base $grade] {
    puts [format "%-5s %s: macro %s, outline %s at origin %s, %d pins, %d port shapes" $label $path \
        [dict get $view macro] [outline_text $view] [join [lmap value [dict get $view origin] {microns $value}]] \
        [dict size [dict get $view pins]] [dict get $view shapes]]
}

# outline
set problems {}
if {[dict get $base size] ne [dict get $grade size]} {
    lappend problems "outline [outline_text $base] in base, [outline_text $grade] in grade"
}
if {[dict get $base origin] ne [dict get $grade origin]} {
    lappend problems "origin [join [lmap value [dict get $base origin] {microns $value}]] in base,\
        [join [lmap value [dict get $grade origin] {microns $value}]] in grade"
}

# pins
set base_pins [dict get $base pins]
set grade_pins [dict get $grade pins]
set names [lsort -unique -dictionary [concat [dict keys $base_pins] [dict keys $grade_pins]]]
set differences {}
foreach name $names {
    if {![dict exists $grade_pins $name]} {
        lappend differences "$name missing in grade"
        continue
    }
    if {![dict exists $base_pins $name]} {
        lappend differences "$name missing in base"
        continue
    }
    lassign [dict get $base_pins $name] base_direction base_use base_ports
    lassign [dict get $grade_pins $name] grade_direction grade_use grade_ports
    set reasons {}
    if {$base_direction ne $grade_direction} {
        lappend reasons "direction $base_direction against $grade_direction"
    }
    if {$base_use ne $grade_use} {
        lappend reasons "use $base_use against $grade_use"
    }
    if {$base_ports ne $grade_ports} {
        set removed [only_in [concat {*}$base_ports] [concat {*}$grade_ports]]
        set added [only_in [concat {*}$grade_ports] [concat {*}$base_ports]]
        if {[llength $removed] == 1 && [llength $added] == 1} {
            lappend reasons "[shape_text [lindex $removed 0]] moved to [shape_text [lindex $added 0]]"
        } elseif {[llength $removed] + [llength $added] == 0} {
            lappend reasons "shapes grouped into other ports"
        } else {
            lappend reasons "[llength $removed] shapes only in base, [llength $added] only in grade"
        }
    }
    if {[llength $reasons] > 0} {
        lappend differences "$name [join $reasons {, }]"
    }
}
if {[llength $differences] > 0} {
    set listed [join [lrange $differences 0 9] {; }]
    if {[llength $differences] > 10} {
        append listed "; and [expr {[llength $differences] - 10}] more"
    }
    lappend problems "[llength $differences] of [llength $names] pins differ: $listed"
}

if {[llength $problems] > 0} {
    fail 1 [join $problems {; }]
}
puts "PASS outline [outline_text $base] and [llength $names] pins on the same layers and places"
