#!/bin/sh
# usage: swap_eco_gate.sh NETLIST ECO_LOG OUT
# deliberate test bug: makes the first NAND2x1 that the ECO's log gives to Change 1 an AND2x2 (same
# pins), which the equivalence check against revision A1's RTL must catch; OUT may be NETLIST itself
set -eu
cell=$(awk '$1 == "change1" && $3 == "NAND2x1" { print $4; exit }' "$2")
if [ -z "$cell" ]; then
    echo "swap_eco_gate: $2 gives Change 1 no NAND2x1" >&2
    exit 2
fi
tmp=$(mktemp)
awk -v cell="$cell" '!done && $1 == "NAND2x1_ASAP7_75t_L" && $2 == cell { sub(/NAND2x1_ASAP7_75t_L/, "AND2x2_ASAP7_75t_L"); done = 1 } 1' \
    "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "swap_eco_gate: $1 has no cell $cell" >&2
    exit 2
fi
mv "$tmp" "$3"
