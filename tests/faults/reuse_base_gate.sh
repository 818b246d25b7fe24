#!/bin/sh
# usage: reuse_base_gate.sh NETLIST OUT
# deliberate test bug: moves input A of the first NAND2x1 of the solver onto the first net of Change 1,
# so that revision A1 uses a cell of the base; OUT may be NETLIST itself
set -eu
net=$(grep -o -m 1 'eco_change1_[A-Za-z0-9_]*' "$1" || true)
if [ -z "$net" ]; then
    echo "reuse_base_gate: $1 has no net of Change 1" >&2
    exit 2
fi
tmp=$(mktemp)
awk -v net="$net" '
    !done && /^ *NAND2x1_ASAP7_75t_L \\u_solver\// { found = 1 }
    found && !done && /\.A\(/ { sub(/\.A\([^)]*\)/, ".A(" net ")"); done = 1 }
    1' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "reuse_base_gate: $1 has no NAND2x1 in the solver" >&2
    exit 2
fi
mv "$tmp" "$2"
