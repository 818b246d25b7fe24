# platform
set platform_dir /opt/orfs/flow/platforms/asap7
set site asap7sc7p5t
set vt_flavours {L SL}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
# repair keeps to LVT, so that SLVT stays at what synthesis chose against the 32% bar
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# floorplan
# an empty core size derives the outline from the netlist; a width and height in um fix it, as they
# are since RTL freeze, at the outline that the frozen RTL's netlist gave (specification, Sizes and
# margins); the second freeze, with clock gating, gave this one
set core_size {233.334 145.800}
set utilization 0.56
# the routed layout must not fall more than 1.5 points below the target, or the outline is too large
set utilization_floor 0.545
set layout_growth 0.15
set aspect 1.6
set core_margin 2.16
set macro_halo 2.0
set north_strip 15.0
set cell_channel 10.0
set band_widths {west 30.0 solver 55.0 east 29.0}
set min_row_piece 14.0
set tap_distance 25.0

# macros: instance, column, row, orientation
set macro_plan {
    u_cost0    cost_a north MY
    u_cost1    cost_a south MY
    u_cost2    cost_b north R0
    u_cost3    cost_b south R0
    u_trk_mean track  north MY
    u_trk_cov  track  south MY
    u_det0     west   even_low  MY
    u_det1     west   even_high MY
    u_det2     west   odd_high  MY
    u_det3     west   odd_low   MY
}

# pins: port prefix, edge, layers
set pin_plan {
    det_        left   {M4 M6}
    trk_        right  {M4 M6}
    ahb_        top    {M5 M7}
    irq         top    {M5 M7}
    core_clk    top    {M5 M7}
    fab_clk     top    {M5 M7}
    core_rst_n  top    {M5 M7}
    scan_       bottom {M5 M7}
}
set north_units {u_ahb_regs u_cfg_sync u_status_sync}

# routing
# M1 carries the cells' pins and rails, so signal routes start on M2
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# scan and spares
set scan_chains 16
set spare_share 0.02
set spare_grid 30.0
set spare_side_step 30.0
set spare_reach 25.0
# the spares' budget counts the growth of cell area from global placement to the routed layout; with
# clock gates the tree and hold buffers grow more, and a layout that grew 11.5% left 1.98% at 10%
set post_place_growth 0.15

# placement
set place_density 0.62

# corners and modes after placement
# the macros have one typical view, which serves both corners under the constraints' derates
set corner_process {slow SS fast FF}
set mode_constraints {func constraints/func.sdc shift constraints/shift.sdc}

# ports
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
# clock wires are estimated on M5, where the trunks run, and the tree is built of BUFx12 alone; each
# macro clock pin loads 25 fF, so the buffer behind its clock gate is a BUFx12 too
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
# register clock gates are sized up before the tree is built: behind the RTL's ICGx1 the tree builder left
# gated banks up to 29.1 ps after the free registers, and 18.2 ps behind ICGx3, on one placement
set register_gate_cell ICGx3_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 55
# options of the tree builder beyond OpenROAD's, which the layout tool's settings give
set clock_tree_options {}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 80

# timing repair
# slew and load keep a fifth of their limits in hand, which the routed wires took up to 4% past
# the limit at the slow corner
set setup_margin 15
set hold_margin 5
set slew_margin 20
set cap_margin 20
set repair_utilization 70

# global route
set route_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.1 M6 0.1 M7 0.1}

# fill
# fillers of both flavours go in before detailed routing, because the decap cells carry M1 of their own
set filler_cells {}
foreach flavour $vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# supply rc
# the platform gives M8 and M9 no resistance, which stops any analysis of the grid
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# estimates
# commands that make placement and repair estimate wires as extraction will find them; the layout
# tool's settings give them where it has such a command
set estimate_commands {}

# the layout tool's own settings, where make names them
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}

# the speed grade's file: core_clk's period and whatever else differs between grades, over the settings above
if {[info exists ::env(GRADE)]} {
    source [file join [file dirname [info script]] .. grades $::env(GRADE).tcl]
} else {
    source [file join [file dirname [info script]] .. grades 900mhz.tcl]
}

# the stepping's file: what differs between full-mask steppings of the same die and pins
if {[info exists ::env(STEPPING)]} {
    source [file join [file dirname [info script]] .. steppings $::env(STEPPING).tcl]
} else {
    source [file join [file dirname [info script]] .. steppings a.tcl]
}
