# options of laypnr's own, beside OpenROAD's commands, for the flow in flow/

# clock_tree_synthesis builds the tree without looking at the data paths: with them it spent skew that
# put gated banks up to 35 ps after the free registers and doubled the hold buffers (runs, gate-5)
set clock_tree_options {-no_timing}

# estimates follow the kit's extraction rules rather than set_wire_rc: on full-8's placement the gated
# banks' clock then came within 1.3 ps of the routed arrival on average (4.4 ps before), and a layout
# from the floorplan put them within 17.6 ps at 55.4% utilization (runs, closure-1 and closure-4)
set estimate_commands [list [list set_extraction_rules_file $platform_dir/rcx_patterns.rules]]
