#!/usr/bin/env bash
# Reset runs of the testbench from random start states
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2
NAME="${RUN_NAME:-random_start}"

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
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

# Read the sources from a patched copy where SOURCE_ROOT names one
# BENCH_ROOT names the folder of the bench where it is not the copy's own.
export SOURCE_ROOT="${SOURCE_ROOT:-.}"
BENCH_ROOT="${BENCH_ROOT:-$SOURCE_ROOT}"

BENCH=$BENCH_ROOT/tb/rank_match_tb.sv
CELL_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SEEDS="${SEEDS:-1 2 3}"
RUNS="${RUNS:-resets sweep_core sweep_ring}"
PERIOD_NS=${CLK_PERIOD_NS:-}
[ -n "$PERIOD_NS" ] || give_up "CLK_PERIOD_NS is not set (make sets it from the speed grade)"
OVERRIDES="${RANDOM_START_OVERRIDE:-}"
EXTRA="${BENCH_EXTRA:-}"
if [ -n "$OVERRIDES" ]; then
    WORK=build/$NAME/override
else
    WORK=build/$NAME/rtl
fi

for file in "$BENCH" "$SOURCE_ROOT/design.json" "$BENCH_ROOT"/tb/macros/*.sv "$CELL_DIR/sg13g2_stdcell.v" "$CELL_DIR/sg13g2_udp.v" $OVERRIDES \
        $(printf '%s\n' $EXTRA | grep -v '^+'); do
    [ -f "$file" ] || give_up "missing file: $file"
done

# List the RTL, replacing each overridden module
# Each file in RANDOM_START_OVERRIDE takes the place of the RTL file that
# defines the same module, so that a planted fault can be shown to fail.
RTL_LIST=$(python3 - "$OVERRIDES" <<'EOF'
import json
import os
import re
import sys

files = json.load(open(os.path.join(os.environ["SOURCE_ROOT"], "design.json")))["files"]
module_pattern = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

def modules_of(path):
    with open(path) as source:
        return set(module_pattern.findall(source.read()))

for override in sys.argv[1].split():
    names = modules_of(override)
    replaced = [path for path in files if modules_of(path) & names]
    if len(names) != 1 or len(replaced) != 1:
        sys.exit(f"override {override} must replace exactly one RTL module")
    files[files.index(replaced[0])] = override

for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing file: {path}")
    print(os.path.abspath(path))
EOF
) || give_up "could not build the file list"
for override in $OVERRIDES; do
    echo "$NAME: $override replaces the RTL file of its module"
done

# Run each reset run from each start state
# Fill every register and memory of the unit with the seed's random values, so
# that the first reset acts on an arbitrary state instead of on unknowns.
rm -rf "$WORK"
failures=0
total=0
for seed in $SEEDS; do
    for run in $RUNS; do
        total=$((total + 1))
        folder="$WORK/${run}_seed$seed"
        mkdir -p "$folder"
        {
            echo "$RTL_LIST"
            for macro in "$BENCH_ROOT"/tb/macros/*.sv; do
                realpath "$macro"
            done
            echo "-v $CELL_DIR/sg13g2_stdcell.v"
            echo "-v $CELL_DIR/sg13g2_udp.v"
            for item in $EXTRA; do
                case "$item" in
                    +*) echo "$item" ;;
                    *) realpath "$item" ;;
                esac
            done
            realpath "$BENCH"
            echo "+test=$run"
            echo "+seed=$seed"
            echo "+period_ns=$PERIOD_NS"
        } > "$folder/files.f"

        log="$folder/sim.log"
        "$SIMULATE" "$folder" files.f rank_match_tb "$seed" rank_match > "$log" 2>&1
        status=$?
        start=$(grep -m1 'outputs before reset' "$log" | sed 's/^\[[^]]*\] //')
        if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] \
           && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
            echo "$NAME: $run, seed $seed: pass ($start)"
        else
            failures=$((failures + 1))
            echo "$NAME: $run, seed $seed: FAIL (exit $status, log in $log)"
            grep 'ERROR\|BENCH' "$log" | head -10
        fi
    done
done

# Judge the runs
if [ "$failures" -ne 0 ]; then
    echo "$NAME: FAIL ($failures of $total runs)"
    exit 1
fi
echo "$NAME: PASS ($total runs)"
