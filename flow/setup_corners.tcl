source [file join [file dirname [info script]] config.tcl]

# timing views are written from one corner and the functional mode at a time
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_process [list $::env(VIEW_CORNER) [dict get $corner_process $::env(VIEW_CORNER)]]
    set mode_constraints [list func $::env(VIEW_SDC)]
}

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

# each corner gets the std cells of its process and the macros' one view; the slow corner is read
# first, so that the constraints' ps and fF hold
set libs_of [dict create]
foreach {corner process} $corner_process {
    foreach flavour $vt_flavours {
        set vt [dict get {L LVT SL SLVT R RVT} $flavour]
        dict lappend libs_of $corner \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram_32x46.lib]
dict for {corner libs} $libs_of {
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# design
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# modes and scenes
# every mode is timed at every corner, so that repairs see the shift paths too; behind the tree the
# clocks are propagated and the port delays count from the registers' mean clock arrival
proc read_modes {} {
    foreach {mode file} $::mode_constraints {
        tee -variable messages [list read_sdc -mode $mode $file]
        if {[regexp -line {^.*not found.*$} $messages unmatched]} {
            error "constraints: $mode: $unmatched"
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::mode_constraints 0]
}
read_modes
foreach {mode file} $mode_constraints {
    dict for {corner libs} $libs_of {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $macro_libs]
    }
}
set_mode [lindex $mode_constraints 0]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach command $estimate_commands {
    {*}$command
}
set_dont_use $dont_use
# a stepping that recovers leakage keeps the recovery's Vt from placement and repair, which would spend it
# without a guard band; the constraints source the grade's file again, so this is not part of dont_use
if {[info exists leakage_flavour]} {
    set_dont_use *_ASAP7_75t_$leakage_flavour
}
set_routing_layers -signal $signal_layers -clock $clock_layers
