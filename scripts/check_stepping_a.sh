#!/usr/bin/env bash
# usage: check_stepping_a.sh LIST PATTERN [PATH=COPY...]
# compares the sha256 of every file in LIST whose path matches PATTERN with the hash that LIST holds;
# PATH=COPY reads COPY in place of PATH. Prints one PASS or FAIL line, named by CHECK_NAME, and exits 1
# on FAIL.
set -u
name=${CHECK_NAME:-check-stepping-a}
list=$1
pattern=$2
shift 2
declare -A copy
for pair in "$@"; do
    copy[${pair%%=*}]=${pair#*=}
done

checked=0
failed=""
while read -r hash path; do
    case "$path" in
        $pattern) ;;
        *) continue ;;
    esac
    file=${copy[$path]:-$path}
    if [ ! -f "$file" ]; then
        failed="$failed $path (missing)"
        continue
    fi
    actual=$(sha256sum "$file" | cut -d' ' -f1)
    checked=$((checked + 1))
    if [ "$actual" != "$hash" ]; then
        failed="$failed $path"
    fi
done < "$list"

if [ "$checked" -eq 0 ] && [ -z "$failed" ]; then
    echo "$name: FAIL, no file of $list matches $pattern"
    exit 1
fi
if [ -n "$failed" ]; then
    echo "$name: FAIL, differs from $list:$failed"
    exit 1
fi
echo "$name: PASS, $checked files of $list matching $pattern equal"
