# usage: INPUT_DB=6_final.odb, run in the layout tool: scripts/wire_lengths.tcl
# routed wire length of the clock nets (every net on the clock ports' trees, through buffers, inverters and
# clock gates) and of the solver's own nets (every signal net whose driver and loads all lie in u_solver)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

# clock nets
set clock_nets [dict create]
set pending {}
foreach name {core_clk fab_clk} {
    lappend pending [[$block findBTerm $name] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set clock_length 0.0
dict for {name net} $clock_nets {
    set clock_length [expr {$clock_length + [routed_length $net]}]
}

# the solver's nets
set solver_length 0.0
set solver_nets 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set inside 1
    foreach iterm $iterms {
        if {![string match u_solver/* [[$iterm getInst] getName]]} {
            set inside 0
            break
        }
    }
    if {!$inside} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
    set solver_length [expr {$solver_length + [routed_length $net]}]
    incr solver_nets
}

set total 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        set total [expr {$total + [routed_length $net]}]
    }
}
puts [format "wire lengths: clock nets %d, %.0f um" [dict size $clock_nets] $clock_length]
puts [format "wire lengths: solver nets %d, %.0f um (%d unrouted)" $solver_nets $solver_length $unrouted]
puts [format "wire lengths: all signal and clock nets %.0f um" $total]
if {$unrouted > 0 || $clock_length == 0.0} {
    error "wire lengths: the database is not routed"
}
