# the tall outline: 1:1.6, detection stream on the south edge, track stream on the north edge, AHB-Lite
# and the interrupt on the west edge (the tall derivative of stepping B0)
set outline_plan south_north

# the outline that stepping B0's netlist gave by the rule of the wide outline, at 1:1.6 tall, fixed here
# as the wide one is since RTL freeze (specification, Outline of the derivative)
set core_size {145.638 233.010}
set aspect 0.625

# sections from south to north: the detection macros and the gate lane, the two cost columns with the
# solver between them and a channel across their middle, the middle band, and the track-state row; the
# bands share what the macros leave in the ratio of their planned heights
set section_heights {south 30.0 cost_channel 45.0 middle 15.0}
set west_strip 15.0
set east_channel 10.0
set det_clearance 15.0

# macros: instance, column, row, orientation
# every macro keeps its pins on a vertical edge, since they are on M4, which runs horizontally
set macro_plan {
    u_cost0    cost_a   cost_north MY
    u_cost1    cost_a   cost_south MY
    u_cost2    cost_b   cost_north R0
    u_cost3    cost_b   cost_south R0
    u_trk_mean cost_a   track      MY
    u_trk_cov  cost_b   track      R0
    u_det0     det_west det_high   MY
    u_det1     det_west det_low    MY
    u_det2     det_east det_low    R0
    u_det3     det_east det_high   R0
}

# order and edges that the floorplan check holds: the rows from south to north, and each row's or
# column's distance from its core edge in um
set macro_order {y {det_low cost_south cost_north track}}
set macro_edges [list row det_low south 0.0 row track north 0.0 column cost_a west $west_strip \
    column cost_b east $east_channel]

# pins: port prefix, edge, layers
set pin_plan {
    det_        bottom {M5 M7}
    trk_        top    {M5 M7}
    ahb_        left   {M4 M6}
    irq         left   {M4 M6}
    core_clk    left   {M4 M6}
    fab_clk     left   {M4 M6}
    core_rst_n  left   {M4 M6}
    scan_       right  {M4 M6}
}
set west_units {u_ahb_regs u_cfg_sync u_status_sync}

# the scan flops that replace a region's flops join its group, and no spare cluster is sited within a
# micron of a region; the wide outline's released layouts were built without both
set scan_swap_keeps_groups 1
set spares_avoid_regions 1

# setup repair aims at 10 ps in hand, not the flow's 15: the core is 0.25% smaller than the wide one, and
# repair at 15 ps rebuilt enough of the solver to route at 56.1% utilization, over the band's 56%
set outline_setup_margin 10

# the solver's lane group selects, in every lane, the column that the lane reads, so that its two
# registers reach all 64 columns through the lanes: behind the tree they were clocked 11 ps after the
# columns' mean and began 2,047 of the 2,216 paths that missed setup (TNS -107.8 of -113.4 ns), which
# setup repair mended with 2.5% of cell area; the tree gives them the clock one level up
set outline_early_registers {u_solver/lane_group*}
