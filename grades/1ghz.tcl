# speed grade 1 GHz: what differs between grades, read by the constraints and the flow
# core_clk's period in ps; the crossings into core_clk and the core reset's bound follow it
set core_period 1000

# Vt plan
# repair may use SLVT as synthesis does, and keeps it only where a path needs it: the solver's stage_value
# paths have about 960 ps of LVT cell delay, which no sizing brings under 1000 ps less uncertainty and setup
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}


# revision A1
# the grade's reset synchronizer flop is SLVT, and its own output's paths into Change 2's flag flop and
# bit 24 missed hold by 4.0 ps and kept 0.9 ps at FF, so Change 2 takes the reset from its buffer tree
set eco_reset_from_tree 1
