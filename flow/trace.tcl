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
