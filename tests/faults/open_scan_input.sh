#!/bin/sh
# usage: open_scan_input.sh NETLIST OUT
# deliberate test bug: leaves the 500th scan input of the netlist open, which the scan shift check must
# catch; OUT may be NETLIST itself
set -eu
tmp=$(mktemp)
awk '/\.SI\(/ && ++count == 500 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "open_scan_input: $1 has no scan input to open" >&2
    exit 2
fi
mv "$tmp" "$2"
