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
        return 0
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
        return 1
    fi
}


step model python3 -m unittest discover -s tests/model -v

# the bench runs beside the layout steps, which leave it cores enough
step function signoff run signoff/carnelian_mot.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
    > build/ci/function.step 2>&1 &
function_job=$!

# stepping A's layout reads the files that release 1.2 was built from
step stepping-a-inputs make check-stepping-a-inputs

step flow make ci-flow
step equivalence make ci-equivalence
step early signoff run signoff/carnelian_mot.toml --early build/layout/ci/placed.def --out build/ci/early
step floorplan make ci-floorplan-check

# the 1 GHz grade through placement
step flow-1ghz make ci-flow GRADE=1ghz
step equivalence-1ghz make ci-equivalence GRADE=1ghz
step early-1ghz signoff run signoff/carnelian_mot_1ghz.toml --early build/1ghz/layout/ci/placed.def --out build/ci/early_1ghz

# both grades of stepping A placed as in release 1.2
step stepping-a make check-stepping-a-placed

wait $function_job
function_status=$?
cat build/ci/function.step
if [ "$function_status" -ne 0 ]; then
    failed=$((failed + 1))
    failures="$failures function"
else
    passed=$((passed + 1))
fi

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
