source [file join [file dirname [info script]] config.tcl]

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_32x46.lef

# the slow corner: std cells first, so that the sdc's ps and fF hold
set corner_libs {}
foreach flavour $vt_flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    lappend corner_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend corner_libs $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram_32x46.lib
foreach lib $corner_libs {
    read_liberty $lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design carnelian_mot
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a constraint that names nothing stops the run
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
    error "constraints: $unmatched"
}
source $platform_dir/setRC.tcl
foreach command $estimate_commands {
    {*}$command
}
set_dont_use $dont_use
# a stepping that recovers leakage keeps the recovery's Vt from placement and repair, which would spend it
# without a guard band; the constraints source the grade's file again, so this is not part of dont_use
if {[info exists leakage_flavour]} {
    set_dont_use *_ASAP7_75t_$leakage_flavour
}
