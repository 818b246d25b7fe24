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

# stepping B0 of both grades through placement
step flow-b0 make ci-flow STEPPING=b0
step equivalence-b0 make ci-equivalence STEPPING=b0
step early-b0 signoff run signoff/carnelian_mot_b0.toml --early build/b0/layout/ci/placed.def --out build/ci/early_b0
step floorplan-b0 make ci-floorplan-check STEPPING=b0
step flow-1ghz-b0 make ci-flow GRADE=1ghz STEPPING=b0
step equivalence-1ghz-b0 make ci-equivalence GRADE=1ghz STEPPING=b0
step early-1ghz-b0 signoff run signoff/carnelian_mot_1ghz_b0.toml --early build/1ghz/b0/layout/ci/placed.def \
    --out build/ci/early_1ghz_b0

for job in function:$function_job function-b0:$function_b0_job unit:$unit_job; do
    name=${job%%:*}
    wait "${job#*:}"
    status=$?
    cat "build/ci/${name//-/_}.step"
    if [ "$status" -ne 0 ]; then
        failed=$((failed + 1))
        failures="$failures $name"
    else
        passed=$((passed + 1))
    fi
done

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
