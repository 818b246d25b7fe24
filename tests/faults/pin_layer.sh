#!/bin/sh
# usage: pin_layer.sh LEF OUT
# deliberate test bug: puts the first shape of pin det_valid on the neighbouring layer of the other
# direction (M5 to M4, M4 to M5, M7 to M6, M6 to M7), which the pin check must catch; OUT may be LEF itself
set -eu
tmp=$(mktemp)
awk '
$1 == "PIN" && $2 == "det_valid" { inside = 1 }
inside && $1 == "LAYER" {
    swap["M4"] = "M5"; swap["M5"] = "M4"; swap["M6"] = "M7"; swap["M7"] = "M6"
    if ($2 in swap) {
        sub($2, swap[$2])
        inside = 0
    }
}
1' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "pin_layer: $1 has no shape of det_valid to change" >&2
    exit 2
fi
mv "$tmp" "$2"
