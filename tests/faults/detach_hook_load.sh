#!/bin/sh
# usage: detach_hook_load.sh NETLIST OUT
# deliberate test bug: moves the first load of the first tie_low hook onto a net of its own, as a repair
# that gives the load a tie cell of its own does; OUT may be NETLIST itself
set -eu
net=$(sed -n 's/^ *TIELOx1_ASAP7_75t_L \\[^ ]*\/u_tie *(\.L(\([^)]*\))).*/\1/p' "$1" | head -n 1)
if [ -z "$net" ]; then
    echo "detach_hook_load: $1 has no hook tie" >&2
    exit 2
fi
tmp=$(mktemp)
awk -v net="($net)" '
    !done && index($0, net) && !/u_tie / { at = index($0, net); $0 = substr($0, 1, at - 1) "(hook_detached)" substr($0, at + length(net)); done = 1 }
    1' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "detach_hook_load: the hook net of $1 has no load" >&2
    exit 2
fi
mv "$tmp" "$2"
