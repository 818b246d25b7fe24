# power of every instance of a routed layout at the typical corner, from the activity of a simulation
# dump (ACTIVITY_VCD, scope ACTIVITY_SCOPE) or, without one, from the sign-off's per-pin activity file
# (ACTIVITY_TCL); the table has the columns of the sign-off's own instance table
source [file join [file dirname [info script]] config.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_32x46.lef

foreach vt {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram_32x46.lib

read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(ACTIVITY_VCD)] && $::env(ACTIVITY_VCD) ne ""} {
    read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
} else {
    source $::env(ACTIVITY_TCL)
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
}
close $table
report_power
