#!/usr/bin/env bash
# ----------------------------------------------------------------------
# latency_check_fails.sh
# Latency check must fail on a late or missing figure
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LATENCY_BUILD:-$root/build/latency}
work=$build/test
check=$root/scripts/latency_check.py
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

expect() {
    local name=$1 want=$2
    shift 2
    local status=0
    "$check" "$@" >"$work/$name.out" 2>&1 || status=$?
    local verdict
    verdict=$(tail -n 1 "$work/$name.out")
    if [[ $want == PASS && $status -eq 0 && $verdict == "LATENCY PASS"* ]] \
        || [[ $want == FAIL && $status -ne 0 && $verdict == "LATENCY FAIL"* ]]; then
        passed=$((passed + 1))
        echo "pass  $name: $verdict"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status, expected $want): $verdict"
    fi
}

# Real run of the workload bench
expect run PASS --build "$build"
log=$build/workload.log
worst=$(sed -n 's/^FIGURE latency_max_cycles \([0-9]*\)$/\1/p' "$log" 2>/dev/null)
bound=$(sed -n 's/^LATENCY PASS: .* bound \([0-9]*\) cycles .*/\1/p' "$work/run.out")
if [[ -z $worst || -z $bound ]]; then
    echo "no latency figure or bound from the real run, the bad cases cannot be made"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# Bad inputs: a bound below the measurement, a figure past the bound of
# the specification, a log without the figure, and no log
expect bound_below FAIL --log "$log" --bound $((worst - 1))

sed "s/^FIGURE latency_max_cycles .*/FIGURE latency_max_cycles $((bound + 1))/" "$log" >"$work/late.log"
expect late_beat FAIL --log "$work/late.log"

grep -v '^FIGURE latency_max_cycles' "$log" >"$work/no_figure.log"
expect no_figure FAIL --log "$work/no_figure.log"

expect no_log FAIL --log "$work/missing.log"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
