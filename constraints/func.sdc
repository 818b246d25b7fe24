# the speed grade's file gives core_clk's period (core_period, ps): GRADE names it, 900mhz by default
if {[info exists ::env(GRADE)]} {
    source grades/$::env(GRADE).tcl
} else {
    source grades/900mhz.tcl
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a single typical liberty view, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# functional mode
# scan shift is off, so the clock gates and scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# detection stream
set det_inputs [get_ports {det_valid det_last det_data[*]}]
set_input_delay {*}$core_outside -max 440 $det_inputs
set_input_delay {*}$core_outside -min 0 $det_inputs
set_output_delay {*}$core_outside -max 440 [get_ports det_ready]
set_output_delay {*}$core_outside -min 0 [get_ports det_ready]

# track stream
set_input_delay {*}$core_outside -max 500 [get_ports trk_ready]
set_input_delay {*}$core_outside -min 0 [get_ports trk_ready]
set trk_outputs [get_ports {trk_valid trk_last trk_data[*]}]
set_output_delay {*}$core_outside -max 500 $trk_outputs
set_output_delay {*}$core_outside -min 0 $trk_outputs

# ahb-lite and interrupt
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# core reset
# core_rst_n is asserted asynchronously and has no input delay, so its wires to the reset
# synchronizers of both clocks are bounded to one core_clk period instead
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric reset
# ahb_hresetn also asserts the core side's copy of the fabric reset asynchronously, and as it arrives
# 1250 ps into the fab_clk cycle by its ahb-lite budget, that path is bounded to one fab_clk period
set_max_delay 2500 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# scan ports
# the chains carry nothing while scan_en is low, so the scan ports are only bounded here and the
# shift mode holds them to their budgets; the zero delays give each port the clock of the flops it
# meets, counted from their mean clock arrival as in the shift mode, so that the tree's insertion
# delay reads as no hold miss
set fab_flops {}
foreach flop [all_registers -clock fab_clk -cells] {
    lappend fab_flops [get_full_name $flop]
}
foreach port [get_ports scan_in[*]] {
    set outside $core_outside
    foreach flop [get_fanout -from $port -endpoints_only -only_cells -flat] {
        if {[get_full_name $flop] in $fab_flops} {
            set outside $fab_outside
        }
    }
    set_input_delay {*}$outside 0 $port
}
foreach port [get_ports scan_out[*]] {
    set outside $core_outside
    foreach flop [get_fanin -to $port -startpoints_only -only_cells -flat] {
        if {[get_full_name $flop] in $fab_flops} {
            set outside $fab_outside
        }
    }
    set_output_delay {*}$outside 0 $port
}
set_max_delay 2500 -from [get_ports scan_in[*]]
set_max_delay 2500 -to [get_ports scan_out[*]]

# crossings between core_clk and fab_clk
# the clocks are asynchronous and every crossing passes a two-stage synchronizer or is held still
# behind a synchronized toggle, so each path is bounded to one period of the clock that receives it,
# without a hold check
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
