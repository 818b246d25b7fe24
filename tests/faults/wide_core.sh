#!/bin/sh
# usage: wide_core.sh DEF OUT
# deliberate test bug: adds one row at twice the core's height, so that the core and die are drawn about
# twice too large, which the layout figures check must catch (utilization under its floor); OUT may be DEF
set -eu
tmp=$(mktemp)
awk '
/^DIEAREA/ { die = $0; next_die = NR }
/^ROW / { if (last == "") last = $0; if ($5 + 0 > top) top = $5 + 0 }
{ lines[NR] = $0 }
END {
    if (last == "") { print "wide_core: no ROW in the DEF" > "/dev/stderr"; exit 2 }
    split(last, field, " ")
    y = 2 * top
    for (i = 1; i <= NR; i++) {
        if (i == next_die) {
            split(lines[i], box, " ")
            print "DIEAREA ( " box[3] " " box[4] " ) ( " box[7] " " (2 * box[8]) " ) ;"
            continue
        }
        print lines[i]
        if (lines[i] == last) {
            print "ROW ROW_WIDE_CORE " field[3] " " field[4] " " y " " field[6] " DO " field[8] " BY 1 STEP " field[12] " 0 ;"
        }
    }
}' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "wide_core: $1 was not changed" >&2
    exit 2
fi
mv "$tmp" "$2"
