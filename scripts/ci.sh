#!/usr/bin/env bash
# each step runs even when an earlier one fails; the closing line counts them
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci/status
mkdir -p build/ci/status

# a step's verdict stands in build/ci/status/NAME, so that steps in background lanes count too; a step
# that leaves no verdict (a lane that crashed or never ran it) counts as failed
step() {
    name=$1
    shift
    start=$(date +%s)
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo passed > "build/ci/status/$name"
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
        return 0
    else
        echo failed > "build/ci/status/$name"
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
        return 1
    fi
}

step model python3 -m unittest discover -s tests/model -v

# the benches of both steppings run beside the layout steps, which leave them cores enough
step function signoff run signoff/carnelian_mot.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
    > build/ci/function.step 2>&1 &
function_job=$!
step design-b0 make build/b0/design.json STEPPING=b0
step function-b0 signoff run signoff/carnelian_mot_b0.toml --only design,bench,coverage,mutants \
    --out build/ci/function_b0 > build/ci/function_b0.step 2>&1 &
function_b0_job=$!

# the unit benches on B0's RTL, four simulations at a time
step unit make unit > build/ci/unit.step 2>&1 &
unit_job=$!

# stepping A's layout reads the files that release 1.2 was built from
step stepping-a-inputs make check-stepping-a-inputs

# stepping A's 900 MHz grade first: every other level takes its pins from its floorplan
step flow make ci-flow

# then four lanes side by side, each level's steps in order; the early sign-offs spend most of their time
# on one core, so the lanes share the machine with the benches
lane() {
    name=$1
    shift
    ( "$@" ) > "build/ci/lane_$name.step" 2>&1
}
lane_a_900() {
    step equivalence make ci-equivalence
    step early signoff run signoff/carnelian_mot.toml --early build/layout/ci/placed.def --out build/ci/early
    step floorplan make ci-floorplan-check
}
lane_a_1ghz() {
    step flow-1ghz make ci-flow GRADE=1ghz
    # both grades of stepping A placed as in release 1.2
    step stepping-a make check-stepping-a-placed
    step equivalence-1ghz make ci-equivalence GRADE=1ghz
    step early-1ghz signoff run signoff/carnelian_mot_1ghz.toml --early build/1ghz/layout/ci/placed.def \
        --out build/ci/early_1ghz
}
lane_b0_900() {
    step flow-b0 make ci-flow STEPPING=b0
    step equivalence-b0 make ci-equivalence STEPPING=b0
    step early-b0 signoff run signoff/carnelian_mot_b0.toml --early build/b0/layout/ci/placed.def --out build/ci/early_b0
    step floorplan-b0 make ci-floorplan-check STEPPING=b0
}
lane_b0_1ghz() {
    step flow-1ghz-b0 make ci-flow GRADE=1ghz STEPPING=b0
    step equivalence-1ghz-b0 make ci-equivalence GRADE=1ghz STEPPING=b0
    step early-1ghz-b0 signoff run signoff/carnelian_mot_1ghz_b0.toml --early build/1ghz/b0/layout/ci/placed.def \
        --out build/ci/early_1ghz_b0
}
# the tall derivative has pins of its own, so its lane needs nothing of the others
lane_tall() {
    step flow-tall make ci-flow OUTLINE=tall STEPPING=b0
    step equivalence-tall make ci-equivalence OUTLINE=tall STEPPING=b0
    step early-tall signoff run signoff/carnelian_mot_tall.toml --early build/b0/tall/layout/ci/placed.def \
        --out build/ci/early_tall
    step floorplan-tall make ci-floorplan-check OUTLINE=tall STEPPING=b0
}
lanes="a_900 a_1ghz b0_900 b0_1ghz tall"
lane_jobs=""
for name in $lanes; do
    lane "$name" "lane_$name" &
    lane_jobs="$lane_jobs $!"
done
for job in $lane_jobs; do
    wait "$job"
done
for name in $lanes; do
    cat "build/ci/lane_$name.step"
done

# both grades of stepping B0 placed as in release 1.3, once both lanes have placed them
step stepping-b0 make check-stepping-b0-placed

for job in function:$function_job function-b0:$function_b0_job unit:$unit_job; do
    wait "${job#*:}"
    cat "build/ci/$(echo "${job%%:*}" | tr - _).step"
done

# every step of this script, in order
steps="model design-b0 function function-b0 unit stepping-a-inputs flow equivalence early floorplan flow-1ghz
    stepping-a equivalence-1ghz early-1ghz flow-b0 stepping-b0 equivalence-b0 early-b0 floorplan-b0 flow-1ghz-b0
    equivalence-1ghz-b0 early-1ghz-b0 flow-tall equivalence-tall early-tall floorplan-tall"
passed=0
failed=0
failures=""
for name in $steps; do
    if [ "$(cat "build/ci/status/$name" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        [ -f "build/ci/status/$name" ] || echo "ci: $name left no verdict"
    fi
done
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
