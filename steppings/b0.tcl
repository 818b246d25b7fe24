# stepping B0: revision A1's function in the RTL (rtl_b0), the free pipelines gated, leakage recovered
# with RVT, in stepping A's die and pins

# no hooks: Change 1 and Change 2 are in the RTL, and spare cells stay for B0's own respins
set eco_hooks {}

# RVT joins the cell flavours that the layout reads; synthesis still maps to LVT and SLVT, and a stage of
# the flow recovers leakage by slack
lappend vt_flavours R

# clock tree
# every gated bank is brought within this many ps of the free registers' mean clock arrival at the
# clock step, so that the drift to the routed layout cannot carry it past the tree's skew target
set gated_bank_target 12

# leakage recovery
# placement and repair keep to synthesis's LVT and SLVT, and RVT goes only where the recovery puts it,
# after setup repair behind the tree; the guard band is the setup slack in ps that every path through an
# RVT cell keeps there and again after repair on the global routes (specification, Leakage recovery)
set leakage_flavour R
set leakage_guard_band 60

# RVT cells need fillers of their own implant, which the flow's list leaves out
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_R
}

# timing reports after placement
set timing_focus {
    "into the running minimum" {-to u_solver/column_minimum*}
    "from end_at_dummy" {-from u_solver/dummy_below*}
}
set timing_focus_floor {
    "into the running minimum" 0
    "from end_at_dummy" 0
}
