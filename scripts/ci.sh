#!/usr/bin/env bash
# each step runs even when an earlier one fails; the closing line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    start=$(date +%s)
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}


step model python3 -m unittest discover -s tests/model -v
step function signoff run signoff/carnelian_mot.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step flow make ci-flow
step equivalence make ci-equivalence
step early signoff run signoff/carnelian_mot.toml --early build/layout/ci/placed.def --out build/ci/early
step floorplan make ci-floorplan-check

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
