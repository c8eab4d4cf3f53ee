#!/usr/bin/env bash
# Run lists of checks side by side
# Each argument is one lane: a list of make targets that run one after another,
# as scripts/run_checks.sh runs them. The lanes run at once, each with its log,
# and every lane runs to its end even after a failure.
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

mkdir -p build/checks
pids=()
logs=()
lane=0
for targets in "$@"; do
    lane=$((lane + 1))
    log=build/checks/lane_$lane.log
    echo "=== lane $lane: $(echo "$targets" | wc -w) checks, log $log"
    # shellcheck disable=SC2086
    scripts/run_checks.sh $targets > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
done

# Wait for every lane, and show each one's results
failed_lanes=0
passed=0
failed=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    log=${logs[$index]}
    echo "=== lane $((index + 1)) ended with exit $status"
    grep '^=== \(PASS\|FAIL\)' "$log"
    summary=$(tail -n 1 "$log")
    if ! [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        echo "lane $((index + 1)): no summary line in $log"
        failed_lanes=$((failed_lanes + 1))
        continue
    fi
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    if [ "$status" -ne 0 ]; then
        failed_lanes=$((failed_lanes + 1))
    fi
done

echo "$passed passed, $failed failed in $# lanes"
[ "$failed" -eq 0 ] && [ "$failed_lanes" -eq 0 ]
