# Gives revision A1's routed netlist the register names that gatesyn gave revision A1's RTL, so that
# eqcheck, guided by A1's synthesis stages, pairs the registers of the two.
# A1's netlist is the base's with spare cells rewired, so its registers carry the base synthesis's
# instance names. From the ladders of both syntheses (stages/ladder.txt: source register, fate, instance):
#  - a register of both RTLs whose instance names differ gets A1's name;
#  - the one register that A1's RTL adds is held by the one spare flop that the ECO's log gives; that
#    flop gets A1's name for it.
# Instance names carry no logic, so a proof of the renamed copy holds for the netlist itself.
# Anything that doesn't fit (a register that A1 drops, added registers without exactly as many ECO flops,
# a name not found once in the netlist) stops with exit 1.
# usage: tclsh tools/register_names.tcl BASE_LADDER A1_LADDER ECO_LOG NETLIST OUT
if {[llength $argv] != 5} {
    puts stderr "usage: register_names.tcl BASE_LADDER A1_LADDER ECO_LOG NETLIST OUT"
    exit 2
}
lassign $argv base_ladder a1_ladder eco_log netlist out

proc fail {text} {
    puts "register_names: FAIL, $text"
    exit 1
}

# source register -> instance, for the registers that synthesis kept
proc read_ladder {path} {
    set kept {}
    set f [open $path]
    while {[gets $f line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] == 6 && [lindex $fields 1] eq "kept"} {
            dict set kept [lindex $fields 0] [lindex $fields 2]
        }
    }
    close $f
    if {[dict size $kept] == 0} {
        fail "$path lists no kept register"
    }
    return $kept
}

set base [read_ladder $base_ladder]
set a1 [read_ladder $a1_ladder]
puts "register_names: $base_ladder gives [dict size $base] registers, $a1_ladder [dict size $a1]"

set renames {}
dict for {source inst} $base {
    if {![dict exists $a1 $source]} {
        fail "register $source of the base is not in revision A1's synthesis"
    }
    set a1_inst [dict get $a1 $source]
    if {$a1_inst ne $inst} {
        lappend renames $inst $a1_inst "$source, renamed as revision A1's synthesis names it"
    }
}

set added {}
dict for {source inst} $a1 {
    if {![dict exists $base $source]} {
        lappend added $source
    }
}

# spare flops that the ECO's log gives a change
set flops {}
set f [open $eco_log]
while {[gets $f line] >= 0} {
    if {[regexp {^(change\d+)\s+\S+\s+\S+\s+(spare_\d+_flop\d+)\s} $line -> change flop]} {
        lappend flops $flop
    }
}
close $f
set flops [lsort -unique $flops]
if {[llength $added] != [llength $flops]} {
    fail "revision A1's RTL adds [llength $added] registers ($added) and the ECO's log gives [llength $flops] spare flops ($flops)"
}
if {[llength $added] > 1} {
    fail "more than one added register ($added): no rule pairs them with the spare flops"
}
if {[llength $added] == 1} {
    set source [lindex $added 0]
    lappend renames [lindex $flops 0] [dict get $a1 $source] "$source, held by the ECO's spare flop"
}

# the netlist's instance lines: " CELL NAME (" with NAME plain or escaped (\NAME followed by a space)
proc token {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

set map {}
foreach {from to why} $renames {
    dict set map [token $from] [list [token $to] $why $from $to]
}
set found {}
set in [open $netlist]
set o [open $out w]
while {[gets $in line] >= 0} {
    if {[regexp {^(\s+\S+\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\(.*)$} $line -> head name tail]} {
        if {[dict exists $map $name]} {
            lassign [dict get $map $name] to
            set line "$head$to$tail"
            dict incr found $name
        }
    }
    puts $o $line
}
close $in
close $o

foreach {from to why} $renames {
    set key [token $from]
    set count [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
    if {$count != 1} {
        fail "instance $from is declared $count times in $netlist"
    }
    puts "register_names: $from -> $to ($why)"
}
puts "register_names: [expr {[llength $renames] / 3}] instances renamed in $out"
exit 0
