#!/bin/sh
# usage: slvt_swap.sh DEF OUT
# deliberate test bug: swaps every LVT logic cell of a DEF for its SLVT twin, which the layout figures
# check must catch (SLVT share over 32%); OUT may be DEF itself
set -eu
tmp=$(mktemp)
sed -E '/TAPCELL|FILLER|DECAP/!s/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L /\1SL /' "$1" > "$tmp"
if cmp -s "$1" "$tmp"; then
    rm -f "$tmp"
    echo "slvt_swap: $1 has no LVT cell to swap" >&2
    exit 2
fi
mv "$tmp" "$2"
