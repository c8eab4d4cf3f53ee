#!/usr/bin/env bash
# Control crossings under skewed reset clears
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2
NAME="${RUN_NAME:-crossing_reset}"

# Stop the check
give_up() {
    echo "$NAME: $1"
    echo "$NAME: FAIL (could not run)"
    exit 2
}

# Check the tools and inputs
[ -n "${SIMULATE:-}" ] || give_up "SIMULATE is not set (the make include in tools/ sets it)"
[ -x "$SIMULATE" ] || give_up "simulation command '$SIMULATE' not found"
command -v python3 >/dev/null 2>&1 || give_up "python3 not found"

# Read the sources from a patched copy where SOURCE_ROOT names one
export SOURCE_ROOT="${SOURCE_ROOT:-.}"
BENCH_ROOT="${BENCH_ROOT:-$SOURCE_ROOT}"

BENCH=$BENCH_ROOT/tb/crossing_reset_tb.sv
SEEDS="${SEEDS:-1}"
PERIODS="${PERIODS:-${CLK_PERIOD_NS:-7.52}}"
CASES="${CROSSING_RESET_CASES:-}"
WORK=build/$NAME

for file in "$BENCH" "$SOURCE_ROOT/design.json"; do
    [ -f "$file" ] || give_up "missing file: $file"
done

# List the RTL files that define the crossing and its synchronizer
RTL_LIST=$(python3 - <<'PYTHON'
import json
import os
import re
import sys

files = json.load(open(os.path.join(os.environ["SOURCE_ROOT"], "design.json")))["files"]
module_pattern = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
for module in ("sync_cell", "control_crossing"):
    found = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"missing file: {path}")
        with open(path) as source:
            if module in module_pattern.findall(source.read()):
                found.append(path)
    if len(found) != 1:
        sys.exit(f"{len(found)} files of the design define {module}, not one")
    print(os.path.abspath(found[0]))
PYTHON
) || give_up "could not build the file list"

rm -rf "$WORK"
failures=0
total=0
for period in $PERIODS; do
    for seed in $SEEDS; do
        total=$((total + 1))
        run="clk $period ns, seed $seed"
        folder="$WORK/${period}ns_seed$seed"
        mkdir -p "$folder"
        {
            echo "$RTL_LIST"
            realpath "$BENCH"
            echo "+seed=$seed"
            echo "+period_ns=$period"
            [ -z "$CASES" ] || echo "+cases=$CASES"
        } > "$folder/files.f"
        log="$folder/sim.log"
        echo "$NAME: $run, RTL from $SOURCE_ROOT, log in $log"
        start=$(date +%s)
        "$SIMULATE" "$folder" files.f crossing_reset_tb "$seed" 2>&1 \
            | tee "$log" | grep --line-buffered -E '^\[.*crossing_reset: |^crossing_reset: .* by phase|^CROSSING RESET'
        status=${PIPESTATUS[0]}
        seconds=$(( $(date +%s) - start ))
        verdict=$(tail -n 1 "$log")
        if grep -q '^CROSSING RESET ERROR' "$log"; then
            tail -20 "$log"
            give_up "$run: the bench stopped early (exit $status)"
        fi
        case "$verdict" in
            "CROSSING RESET PASS")
                if [ "$status" -ne 0 ]; then
                    tail -20 "$log"
                    give_up "$run: the bench passed but the simulator exited $status"
                fi
                echo "$NAME: $run: pass in $seconds s"
                ;;
            "CROSSING RESET FAIL")
                if [ "$status" -eq 0 ]; then
                    give_up "$run: the bench failed but the simulator exited 0"
                fi
                failures=$((failures + 1))
                echo "$NAME: $run: FAIL in $seconds s"
                sed -n '/^crossing_reset: first [0-9]* failing cases:/,/^CROSSING RESET/p' "$log" \
                    | grep -v '^CROSSING RESET\|^ERROR: \|^ *Time: '
                ;;
            *)
                tail -20 "$log"
                give_up "$run: no verdict in $log (simulator exit $status)"
                ;;
        esac
    done
done

# Judge the runs
if [ "$failures" -ne 0 ]; then
    echo "$NAME: FAIL ($failures of $total runs)"
    exit 1
fi
echo "$NAME: PASS ($total runs)"
