# platform
set platform_dir /opt/orfs/flow/platforms/asap7
set site asap7sc7p5t
set vt_flavours {L SL}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
# repair keeps to LVT, so that SLVT stays at what synthesis chose against the 32% bar
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# floorplan
set utilization 0.56
# the routed layout must not fall more than 1.5 points below the target, or the outline is too large
set utilization_floor 0.545
set layout_growth 0.15
set core_margin 2.16
set macro_halo 2.0
set min_row_piece 14.0
set tap_distance 25.0

# the outline's file: its size, bands, macro places and pin edges
if {[info exists ::env(OUTLINE)]} {
    source [file join [file dirname [info script]] .. outlines $::env(OUTLINE).tcl]
} else {
    source [file join [file dirname [info script]] .. outlines wide.tcl]
}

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
set setup_repair_utilization $repair_utilization
# an outline with less room than the wide one holds setup repair to its own margin and ceiling
if {[info exists outline_setup_margin]} {
    set setup_margin $outline_setup_margin
}
if {[info exists outline_setup_repair_utilization]} {
    set setup_repair_utilization $outline_setup_repair_utilization
}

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
