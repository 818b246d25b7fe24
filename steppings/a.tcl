# stepping A (releases 1.0 to 1.2): the base layout of the frozen RTL and its metal-only revision A1

# hooks of revision A1: tie cells that hold nets of the metal-only changes low in the base
set eco_hooks {u_solver/u_abandon_tie/u_tie}

# clock tree
# every gated bank is brought within this many ps of the free registers' mean clock arrival at the
# clock step, as in stepping B0, since the tree builder alone left banks of the rebuilt layouts of release
# 1.5 up to 30.7 ps off against the routed bound of 25 ps
set gated_bank_target 12

# timing reports after placement
# end_at_dummy is the registered dummy_below, which steers only the solver's next state
set timing_focus {
    "into the running minimum" {-to u_solver/column_minimum*}
    "from end_at_dummy" {-from u_solver/dummy_below*}
}

# floors of the focus paths in ps (Carnelian-MOT specification, Focus paths)
# end_at_dummy keeps the cost that Change 1 adds behind the hook, as measured on revision A1 of the
# 900 MHz grade, and the spread of that cost between layouts
set timing_focus_floor {
    "into the running minimum" 0
    "from end_at_dummy" 630
}
