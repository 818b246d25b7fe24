#!/bin/sh
# usage: move_pin.sh LEF OUT
# deliberate test bug: moves the first shape of pin det_valid (or of the first signal pin) by 0.216 um along
# its edge, which the pin comparison between grades must catch; OUT may be LEF itself
set -eu
pin=det_valid
if ! grep -q '^[[:space:]]*PIN det_valid[[:space:]]*$' "$1"; then
    pin=$(awk '$1 == "PIN" { name = $2 } $1 == "USE" && $2 == "SIGNAL" && name != "" { print name; exit }' "$1")
fi
tmp=$(mktemp)
awk -v pin="$pin" '
$1 == "SIZE" && $3 == "BY" { width = $2; height = $4 }
$1 == "PIN" && $2 == pin && pin != "" { inside = 1 }
inside && $1 == "RECT" && width != "" {
    match($0, /^[ \t]*/)
    indent = substr($0, 1, RLENGTH)
    left = $2; right = width - $4; bottom = $3; top = height - $5
    if (left < bottom && left < top || right < bottom && right < top) {
        $3 += 0.216; $5 += 0.216
    } else {
        $2 += 0.216; $4 += 0.216
    }
    printf "%sRECT  %.3f %.3f %.3f %.3f ;\n", indent, $2, $3, $4, $5
    inside = 0
    next
}
1' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "move_pin: $1 has no signal pin shape to move" >&2
    exit 2
fi
mv "$tmp" "$2"
