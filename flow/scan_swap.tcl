# scan flops
# every edge-triggered flop without an asynchronous pin becomes its scan twin of the same drive;
# the reset synchronizer's flops have no twin and stay off the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> edge drive flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    if {[info exists scan_swap_keeps_groups] && $group ne "NULL"} {
        $group addInst $flop
    }
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    dict incr swapped "$master_name -> [$scan_master getName]"
}
dict for {swap count} $swapped {
    puts "scan: $count x $swap"
}
