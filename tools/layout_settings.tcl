# options of laypnr's own, beside OpenROAD's commands, for the flow in flow/

# clock_tree_synthesis builds the tree without looking at the data paths: with them it spent skew that
# put gated banks up to 35 ps after the free registers and doubled the hold buffers (runs, gate-5)
set clock_tree_options {-no_timing}
