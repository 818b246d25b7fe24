#!/usr/bin/env bash
# usage: stamp.sh STAMP TEXT FILE...
# rewrites STAMP only when the hash of TEXT and the files' contents differs from the one it holds,
# so that make reruns a stage on a change of content, never on a change of date alone
set -eu
stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"
new=$( { printf '%s\n' "$text"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" > "$stamp"
fi
