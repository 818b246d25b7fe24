# revision A1 on the routed base: Change 1 and Change 2 from spare cells, metal only
# ECO_STAGE=estimate connects the changes and times them on placement parasitics without routing;
# ECO_STAGE=route also routes the touched nets again and writes revision A1's database, DEF, netlist and
# parasitics to RESULTS
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] trace.tcl]

set stage $::env(ECO_STAGE)
set log [open $reports/eco.log w]
proc note {text} {
    puts $::log $text
    puts "eco: $text"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# the router follows the edits from here, so that only the touched nets are routed again
if {$stage eq "route"} {
    global_route -start_incremental
}

# base nets
# a register's inverted output is its flop's QN net; its true value is the output of an inverter that
# the base already drives from that net
# the database keeps a name's brackets escaped
proc flop_of {name} {
    set name [string map {[ \\[ ] \\]} $name]
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        if {[string first "$name\$" [$inst getName]] == 0 || [$inst getName] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] flops match $name"
    }
    return [lindex $found 0]
}

proc inverted {name} {
    return [[[flop_of $name] findITerm QN] getNet]
}

proc true_value {name} {
    set net [inverted $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "eco: no inverter on the output of $name"
}

# running minimum and non-assignment cost of Change 1
# the non-assignment cost is bits 154 to 147 of the configuration shadow register, whose true value
# the base does not drive, so the compare is built on its inverted outputs
set nonassign_base 147
for {set k 8} {$k <= 23} {incr k} {
    set net_of(m_n$k) [inverted "u_solver/column_minimum\[$k\]"]
}
for {set k 8} {$k <= 15} {incr k} {
    set net_of(m_t$k) [true_value "u_solver/column_minimum\[$k\]"]
}
for {set k 0} {$k <= 7} {incr k} {
    set net_of(n_n$k) [inverted "u_cfg_sync/shadow\[[expr {$nonassign_base + $k}]\]"]
}

# the hook net: the solver's abandon signal, which the base holds low by a tie cell
set hook_tie [$block findInst u_solver/u_abandon_tie/u_tie]
if {$hook_tie eq "NULL"} {
    error "eco: no abandon hook in the base"
}
set net_of(abandon) [[$hook_tie findITerm L] getNet]
# the floorplan holds the hook's tie cell and net from repair by dont-touch, which would bar this edit too
$net_of(abandon) setDoNotTouch 0
$hook_tie setDoNotTouch 0

# Change 1: fire when bits 15 to 8 of the saturated running minimum exceed the non-assignment cost
# greater is the compare of bits 15 to 8, built from bit 8 upwards; high is bits 23 to 16 not all 0,
# and below_ff is a cost other than 0xFF. An AO22 with its inputs paired is an OR, and one with a
# pair left on the tie is an AND.
set change1 {}
lappend change1 [list greater0 AO22x1 {A1 m_t8 A2 n_n0 B1 hook_low B2 hook_low}]
for {set i 1} {$i <= 7} {incr i} {
    set k [expr {8 + $i}]
    lappend change1 [list equal$i XNOR2x1 [list A m_n$k B n_n$i]]
    lappend change1 [list greater$i AO22x1 [list A1 equal$i A2 greater[expr {$i - 1}] B1 m_t$k B2 n_n$i]]
}
for {set j 0} {$j < 4} {incr j} {
    lappend change1 [list high_or2_$j NAND2x1 [list A m_n[expr {16 + 2 * $j}] B m_n[expr {17 + 2 * $j}]]]
}
lappend change1 [list high_nor4a NOR2x1 {A high_or2_0 B high_or2_1}]
lappend change1 [list high_nor4b NOR2x1 {A high_or2_2 B high_or2_3}]
lappend change1 [list high NAND2x1 {A high_nor4a B high_nor4b}]
for {set j 0} {$j < 4} {incr j} {
    lappend change1 [list below_nor2_$j NOR2x1 [list A n_n[expr {2 * $j}] B n_n[expr {2 * $j + 1}]]]
}
lappend change1 [list below_or4a NAND2x1 {A below_nor2_0 B below_nor2_1}]
lappend change1 [list below_or4b NAND2x1 {A below_nor2_2 B below_nor2_3}]
lappend change1 [list below_ff AO22x1 {A1 below_or4a A2 below_or4a B1 below_or4b B2 below_or4b}]
lappend change1 [list abandon AO22x1 {A1 greater7 A2 greater7 B1 high B2 below_ff}]

# spare cells
# a spare gate is free while every input sits on its cluster's tie net and its output drives nothing
proc spare_free {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "spare_${cluster}_low"} {
            return 0
        }
    }
    return 1
}

# the gates of a change come from the clusters nearest the centre of the nets it touches, the nearest
# cluster first, so that as few clusters as possible are used
proc take_spares {change target} {
    lassign $target target_x target_y
    set free {}
    set sum_x [dict create]
    set sum_y [dict create]
    set count [dict create]
    foreach inst [$::block getInsts] {
        if {[spare_free $inst]} {
            lassign [centre $inst] x y
            regexp {^spare_(\d+)_} [$inst getName] -> cluster
            lappend free [list $inst $cluster]
            if {![dict exists $count $cluster]} {
                dict set sum_x $cluster 0.0
                dict set sum_y $cluster 0.0
            }
            dict incr count $cluster
            dict set sum_x $cluster [expr {[dict get $sum_x $cluster] + $x}]
            dict set sum_y $cluster [expr {[dict get $sum_y $cluster] + $y}]
        }
    }
    set ranked {}
    foreach entry $free {
        lassign $entry inst cluster
        set x [expr {[dict get $sum_x $cluster] / [dict get $count $cluster]}]
        set y [expr {[dict get $sum_y $cluster] / [dict get $count $cluster]}]
        lappend ranked [list $inst [expr {hypot($x - $target_x, $y - $target_y)}] $cluster]
    }
    set ranked [lsort -real -index 1 $ranked]
    set chosen {}
    set used {}
    foreach gate $change {
        lassign $gate name type
        set found ""
        foreach entry $ranked {
            lassign $entry inst distance cluster
            if {[[$inst getMaster] getName] eq "${type}_ASAP7_75t_L" && [lsearch $used $inst] < 0} {
                set found $inst
                break
            }
        }
        if {$found eq ""} {
            error "eco: no free $type for $name"
        }
        lappend used $found
        lappend chosen $name $found
    }
    return $chosen
}

proc connect_change {label change chosen} {
    global net_of block
    set touched {}
    foreach gate $change {
        lassign $gate name type pins
        set inst [dict get $chosen $name]
        if {![info exists net_of($name)]} {
            set net_of($name) [odb::dbNet_create $block eco_${label}_$name]
        }
    }
    foreach gate $change {
        lassign $gate name type pins
        set inst [dict get $chosen $name]
        # spares are kept from repair by dont-touch, which also bars this edit
        $inst setDoNotTouch 0
        foreach {pin source} $pins {
            set iterm [$inst findITerm $pin]
            [$iterm getNet] setDoNotTouch 0
            lappend touched [$iterm getNet]
            $iterm disconnect
            $iterm connect $net_of($source)
            lappend touched $net_of($source)
        }
        [$inst findITerm Y] connect $net_of($name)
        lappend touched $net_of($name)
    }

    # each gate with the distance to the farthest driver of its inputs
    foreach gate $change {
        lassign $gate name type pins
        set inst [dict get $chosen $name]
        regexp {^spare_(\d+)_} [$inst getName] -> cluster
        lassign [centre $inst] x y
        set farthest 0.0
        foreach {pin source} $pins {
            set farthest [expr {max($farthest, [driver_distance $net_of($source) $inst])}]
        }
        note [format "%s %-14s %-12s %-24s cluster %3s at (%.1f, %.1f), farthest input driver %.1f um" $label \
            $name $type [$inst getName] $cluster [microns $x] [microns $y] $farthest]
    }
    return [lsort -unique $touched]
}

proc driver_distance {net inst} {
    lassign [centre $inst] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] driver_x driver_y
            return [microns [expr {hypot($driver_x - $x, $driver_y - $y)}]]
        }
    }
    return 0.0
}

# Change 1 takes over the hook net from its tie cell; its gates come from the clusters by the running
# minimum, which the flow gives more sets
proc centre_of_flops {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: nothing matches $pattern"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set target [centre_of_flops u_solver/column_minimum*]
set chosen1 [take_spares $change1 $target]
# the hook's tie cell, freed from the hook net, holds the unused pair of the first compare gate low, so
# that it stays connected and the netlist keeps every cell of the base
[$hook_tie findITerm L] disconnect
set net_of(hook_low) [odb::dbNet_create $block eco_change1_hook_low]
[$hook_tie findITerm L] connect $net_of(hook_low)
set touched1 [connect_change change1 $change1 $chosen1]

set clusters1 {}
foreach {name inst} $chosen1 {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    lappend clusters1 $cluster
}
set clusters1 [lsort -unique -integer $clusters1]
note "change1: [llength $change1] gates in clusters [join $clusters1 {, }], [llength $touched1] nets touched"

# Change 2: a sticky flag in a spare flop, set by ingress's drop pulse, cleared by the held status clear
# and by core reset, and captured with the pulse of the capture cycle into the status word's reserved
# bit 24, which like the rest of the word has no reset; the flop holds the flag, so its QN is the
# inverted flag
set net_of(drop_n) [inverted "u_det_ingress/drop"]
set net_of(clear_n) [inverted "u_status_sync/clear_now"]
set net_of(reset) [inverted "u_core_reset/stage2"]
set capture [flop_of "u_status_sync/word_reserved\[0\]"]

# a grade may take the reset from the synchronizer's buffer tree instead, from the buffer nearest the
# capture flop: later than the flop's own output, where that output's direct path would miss hold, and
# without loading the flop that the whole reset tree hangs on
proc buffered_copies {net} {
    set copies {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set copy [[$inst findITerm Y] getNet]
            lappend copies [list $copy $inst] {*}[buffered_copies $copy]
        }
    }
    return $copies
}

# where the synchronizer's output drives only the inverter of the released reset, the tree hangs on
# that, and the flag's gate takes a copy of the released reset and ANDs it in instead
set reset_released 0
if {[info exists eco_reset_from_tree] && $eco_reset_from_tree} {
    set copies [buffered_copies $net_of(reset)]
    if {[llength $copies] == 0} {
        foreach iterm [$net_of(reset) getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
                set released [[$inst findITerm Y] getNet]
                set copies [list [list $released $inst] {*}[buffered_copies $released]]
                set reset_released 1
                break
            }
        }
    }
    lassign [centre $capture] capture_x capture_y
    set best 1e18
    foreach entry $copies {
        lassign $entry copy buffer
        lassign [centre $buffer] x y
        set distance [expr {hypot($x - $capture_x, $y - $capture_y)}]
        if {$distance < $best} {
            set best $distance
            set tap $entry
        }
    }
    if {![info exists tap]} {
        error "eco: the core reset has no buffered copy"
    }
    lassign $tap copy buffer
    if {$reset_released} {
        set net_of(reset_n) $copy
        set polarity "released reset"
    } else {
        set net_of(reset) $copy
        set polarity "reset"
    }
    note [format "change2 %s from %s (%s), %.1f um from the capture flop" $polarity [$copy getName] \
        [$buffer getName] [microns $best]]
}

# the nearest spare flop that still takes its cluster's tie on D
lassign [centre $capture] capture_x capture_y
set flag_flop ""
set best 1e18
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop} [$inst getName] -> cluster]} {
        continue
    }
    if {[[[$inst findITerm D] getNet] getName] ne "spare_${cluster}_low"} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $capture_x, $y - $capture_y)}]
    if {$distance < $best} {
        set best $distance
        set flag_flop $inst
    }
}
if {$flag_flop eq ""} {
    error "eco: no free spare flop"
}
set net_of(flag_n) [[$flag_flop findITerm QN] getNet]

set change2 {}
lappend change2 [list flag INVx1 {A flag_n}]
lappend change2 [list kept NAND2x1 {A flag B clear_n}]

if {$reset_released} {
    lappend change2 [list flag_set_n NAND2x1 {A drop_n B kept}]
    lappend change2 [list flag_next AO22x1 {A1 reset_n A2 flag_set_n}]
} else {
    lappend change2 [list flag_next AOI21x1 {A1 drop_n A2 kept B reset}]
}
lappend change2 [list bit24 NAND2x1 {A flag_n B drop_n}]

set chosen2 [take_spares $change2 [centre $capture]]
set touched2 [connect_change change2 $change2 $chosen2]
foreach {flop net} [list $flag_flop flag_next $capture bit24] {
    set d [$flop findITerm D]
    [$d getNet] setDoNotTouch 0
    lappend touched2 [$d getNet]
    $d disconnect
    $d connect $net_of($net)
    lappend touched2 $net_of($net)
}
regexp {^spare_(\d+)_} [$flag_flop getName] -> flag_cluster
note [format "change2 %-14s %-12s %-24s cluster %3s at (%.1f, %.1f), %.1f um from the capture flop" flag \
    [[$flag_flop getMaster] getName] [$flag_flop getName] $flag_cluster [microns [lindex [centre $flag_flop] 0]] \
    [microns [lindex [centre $flag_flop] 1]] [microns $best]]
set clusters2 [list $flag_cluster]
foreach {name inst} $chosen2 {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    lappend clusters2 $cluster
}
set clusters2 [lsort -unique -integer $clusters2]
note "change2: [llength $change2] gates and 1 flop in clusters [join $clusters2 {, }], [llength [lsort -unique $touched2]] nets touched"

# every touched net is routed again: the tie nets that lost pins, the hook net and the new nets
if {$stage eq "route"} {
    set rerouted [lsort -unique [concat $touched1 $touched2 [list [[$hook_tie findITerm L] getNet]]]]
    foreach net $rerouted {
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "route: [llength $rerouted] nets routed again"
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set violations 0
    if {[file exists $reports/eco_route_drc.rpt]} {
        set handle [open $reports/eco_route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    note "route: $violations router violations"
    check_placement -verbose
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog -remove_cells [concat $tap_master $filler_cells] $results/6_final.v
    foreach {mode file} $mode_constraints {
        write_sdc -mode $mode $results/6_final_$mode.sdc
    }

    # routed length of each change's nets
    foreach {label touched} [list change1 $touched1 change2 $touched2] {
        set total 0
        set longest 0
        set longest_net ""
        foreach net [lsort -unique $touched] {
            if {![string match eco_* [$net getName]] || [$net getWire] eq "NULL"} {
                continue
            }
            set length [[$net getWire] getLength]
            set total [expr {$total + $length}]
            if {$length > $longest} {
                set longest $length
                set longest_net [$net getName]
            }
        }
        note [format "%s: new nets routed %.1f um in all, longest %s %.1f um" $label [microns $total] \
            $longest_net [microns $longest]]
    }

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/6_final.spef
    read_spef $results/6_final.spef
} else {
    estimate_parasitics -placement
}

# timing of the changed paths
set scene func_[lindex $corner_process 0]
set parasitics [dict get {estimate "placement parasitics" route "extracted parasitics"} $stage]
tee -variable detail [list report_checks -path_delay max -through [get_nets [$net_of(abandon) getName]] -digits 1]
puts $log $detail
set paths [find_timing_paths -path_delay max -through [get_nets [$net_of(abandon) getName]]]
if {[llength $paths] == 0} {
    error "eco: no path through the abandon net"
}
note [format "change1: worst path through abandon %+.1f ps at %s, %s" \
    [get_property [lindex $paths 0] slack] $scene $parasitics]
foreach {label net} [list "change2: worst path into the flag" flag_next "change2: worst path into bit 24" bit24] {
    set paths [find_timing_paths -path_delay max -through [get_nets [$net_of($net) getName]]]
    if {[llength $paths] == 0} {
        error "eco: no path through $net"
    }
    note [format "%s %+.1f ps at %s, %s" $label [get_property [lindex $paths 0] slack] $scene $parasitics]
}

# hold of the changed paths over every corner loaded; a respin can add no hold buffer
if {$stage eq "route"} {
    foreach {label net} [list "change1: hold through abandon" abandon "change2: hold into the flag" flag_next \
            "change2: hold into bit 24" bit24] {
        set paths [find_timing_paths -path_delay min -through [get_nets [$net_of($net) getName]]]
        if {[llength $paths] == 0} {
            error "eco: no hold path through $net"
        }
        tee -variable detail [list report_checks -path_delay min -through [get_nets [$net_of($net) getName]] -digits 1]
        puts $log $detail
        note [format "%s %+.1f ps, worst corner, %s" $label [get_property [lindex $paths 0] slack] $parasitics]
    }
}
close $log
