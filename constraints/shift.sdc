# the speed grade's file gives core_clk's period (core_period, ps): GRADE names it, 900mhz by default
if {[info exists ::env(GRADE)]} {
    source grades/$::env(GRADE).tcl
} else {
    source grades/900mhz.tcl
}

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a single typical liberty view, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# scan shift mode
# every flop loads its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# scan chains
# each chain holds the flops of one clock and the layout picks its ports when it stitches, so every
# scan port takes the clock of the flops it meets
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
    set_input_delay {*}$outside -max 2500 $port
    set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports scan_out[*]] {
    set outside $core_outside
    foreach flop [get_fanin -to $port -startpoints_only -only_cells -flat] {
        if {[get_full_name $flop] in $fab_flops} {
            set outside $fab_outside
        }
    }
    set_output_delay {*}$outside -max 2500 $port
    set_output_delay {*}$outside -min 0 $port
}

# functional ports
set core_inputs [get_ports {det_valid det_last det_data[*] trk_ready}]
set core_outputs [get_ports {det_ready trk_valid trk_last trk_data[*]}]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$core_outside 0 $core_inputs
set_output_delay {*}$core_outside 0 $core_outputs
set_input_delay {*}$fab_outside 0 $fab_inputs
set_output_delay {*}$fab_outside 0 $fab_outputs
# while scan_en is high every flop loads its scan input and nobody samples the functional outputs,
# so these ports are cut here and held to their budgets in the functional mode
set_false_path -from $core_inputs
set_false_path -to $core_outputs
set_false_path -from $fab_inputs
set_false_path -to $fab_outputs

# fabric reset
# ahb_hresetn reaches no fab_clk register in shift either, but its asynchronous path to the core
# side's copy of the fabric reset keeps the bound of the functional mode
set_input_delay {*}$fab_outside 1250 [get_ports ahb_hresetn]
set_false_path -from [get_ports ahb_hresetn] -to [get_clocks fab_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# core reset
# core_rst_n is asserted asynchronously and has no input delay, so its wires to the reset
# synchronizers of both clocks are bounded to one core_clk period instead
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# crossings between core_clk and fab_clk
# the clocks stay asynchronous in shift and no chain mixes them, so the functional crossings keep
# the bound of the functional mode without a hold check
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
