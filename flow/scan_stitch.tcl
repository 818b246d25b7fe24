# scan chains
# chains are cut by clock and edge, shared out among the clocks by flop count, and stitched by
# location: each chain takes a vertical strip of its clock's flops, climbs its west half and comes
# back down its east half, so both ends sit near the scan ports on the south edge; a clock gate's
# bank is stitched in one run

# flops by clock
array unset root_of
set domains [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend domains "$root $edge" $inst
}

# first stages of synchronizers
# a flop that a flop of another clock reaches through three gates or fewer must not end a chain
set first_stages [dict create]
dict for {domain flops} $domains {
    foreach flop $flops {
        set d_net [[$flop findITerm D] getNet]
        if {$d_net eq "NULL"} {
            continue
        }
        foreach source [cone_flops $d_net 3] {
            set clock_pin [$source findITerm CLK]
            if {$clock_pin ne "NULL" && [clock_root [$clock_pin getNet]] ni [list "" [lindex $domain 0]]} {
                dict set first_stages [$flop getName] 1
                break
            }
        }
    }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# chains per clock, by largest remainder
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set share [dict create]
set given 0
set remainders {}
dict for {domain flops} $domains {
    set exact [expr {double($scan_chains) * [llength $flops] / $total}]
    set count [expr {max(1, int($exact))}]
    dict set share $domain $count
    incr given $count
    lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $scan_chains} {
        break
    }
    dict incr share [lindex $entry 0]
    incr given
}
if {$given != $scan_chains} {
    error "scan: $given chains for $scan_chains ports"
}

# order by location
set chains {}
dict for {domain flops} $domains {
    set count [dict get $share $domain]
    set placed {}
    foreach flop $flops {
        lappend placed [list $flop {*}[centre $flop]]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $size / $count}]
        set last [expr {($chain + 1) * $size / $count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        # the flops of one clock gate's bank follow each other where the first of them comes, so that
        # a hop crosses between gated and free branches of the tree only at a bank's two ends
        set bank_of [dict create]
        foreach entry [concat $up $down] {
            set flop [lindex $entry 0]
            set gate [gate_of [[$flop findITerm CLK] getNet]]
            if {$gate ne ""} {
                dict lappend bank_of $gate $flop
            }
        }
        set order {}
        set emitted [dict create]
        foreach entry [concat $up $down] {
            set flop [lindex $entry 0]
            set gate [gate_of [[$flop findITerm CLK] getNet]]
            if {$gate eq ""} {
                lappend order $flop
            } elseif {![dict exists $emitted $gate]} {
                dict set emitted $gate 1
                lappend order {*}[dict get $bank_of $gate]
            }
        }
        # a synchronizer's first stage trades places with the nearest flop before it
        set end [expr {[llength $order] - 1}]
        for {set k $end} {$k > 0 && [dict exists $first_stages [[lindex $order $end] getName]]} {incr k -1} {
            if {![dict exists $first_stages [[lindex $order $k] getName]]} {
                set swap [lindex $order $k]
                lset order $k [lindex $order $end]
                lset order $end $swap
            }
        }
        if {[dict exists $first_stages [[lindex $order end] getName]]} {
            error "scan: a chain of $domain can only end on a synchronizer"
        }
        lappend chains [list [lindex [centre [lindex $order 0]] 0] $domain $order]
    }
}

# chains west to east take the scan ports in index order, which the floorplan put west to east
set chains [lsort -integer -index 0 $chains]

proc output_net {flop} {
    set pin [$flop findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan"]
        $pin connect $net
    }
    return [$pin getNet]
}

# stitch
set listing [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain west domain order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $flop]
    }

    # the rtl ties the scan outputs low until they are stitched
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }
    if {[llength [$previous getBTerms]] > 0} {
        error "scan: [$previous getName] already drives a port"
    }
    $scan_out connect $previous

    puts $listing "chain $index [lindex $domain 0] [lindex $domain 1] [llength $order] [$scan_in getName] [$scan_out getName]"
    foreach flop $order {
        puts $listing "    [$flop getName]"
    }
    puts [format "scan: chain %2d %-9s %s %5d flops" $index [lindex $domain 0] [lindex $domain 1] [llength $order]]
    incr index
}
close $listing
