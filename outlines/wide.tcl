# the wide outline: 1.6:1, detection stream on the west edge, track stream on the east edge, AHB-Lite on
# the north edge (stepping A and stepping B0)
set outline_plan west_east

# an empty core size derives the outline from the netlist; a width and height in um fix it, as they
# are since RTL freeze, at the outline that the frozen RTL's netlist gave (specification, Sizes and
# margins); the second freeze, with clock gating, gave this one
set core_size {233.334 145.800}
set aspect 1.6
set north_strip 15.0
set cell_channel 10.0
set band_widths {west 30.0 solver 55.0 east 29.0}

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

# order and edges that the floorplan check holds: the columns from west to east, and each row's distance
# from its core edge in um
set macro_order {x {west cost_a cost_b track}}
set macro_edges [list row south south 0.0 row north north $north_strip]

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
