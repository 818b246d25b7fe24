#!/bin/sh
# usage: check_verdict.sh CHECK LABEL=LOG...
# a run passes only when its log holds a PASS line and exit status 0, so one that left no verdict fails
set -u
check=$1
shift

passed=""
failed=""
for run in "$@"; do
    label=${run%%=*}
    log=${run#*=}
    prefix=""
    [ -n "$label" ] && prefix="$label: "
    line=$(grep -E '^(PASS|FAIL) ' "$log" 2>/dev/null | tail -n 1)
    status=$(sed -n 's/^exit status //p' "$log" 2>/dev/null | tail -n 1)
    case "$line" in
        PASS*)
            if [ "$status" = 0 ]; then
                passed="$passed${passed:+; }$prefix${line#PASS }"
            else
                failed="$failed${failed:+; }${prefix}the run ended with status ${status:-unknown} ($log)"
            fi
            ;;
        FAIL*)
            failed="$failed${failed:+; }$prefix${line#FAIL } ($log)"
            ;;
        *)
            failed="$failed${failed:+; }${prefix}no verdict, see $log"
            ;;
    esac
done

if [ -n "$failed" ]; then
    echo "$check: FAIL, $failed"
    exit 1
fi
echo "$check: PASS, $passed"
