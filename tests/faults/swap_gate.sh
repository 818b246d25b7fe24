#!/bin/sh
# usage: swap_gate.sh NETLIST OUT
# deliberate test bug: makes the first NAND2x1 of the solver an AND2x2 (same pins), which the
# equivalence check must catch; OUT may be NETLIST itself
set -eu
tmp=$(mktemp)
awk '!done && /^ *NAND2x1_ASAP7_75t_L \\u_solver\// { sub(/NAND2x1_ASAP7_75t_L/, "AND2x2_ASAP7_75t_L"); done = 1 } 1' \
    "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "swap_gate: $1 has no NAND2x1 in the solver" >&2
    exit 2
fi
mv "$tmp" "$2"
