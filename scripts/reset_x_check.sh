#!/usr/bin/env bash
# Unknown-output check after reset
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2

# Stop the check
give_up() {
    echo "reset_x_check: $1"
    echo "reset_x_check: FAIL (could not run)"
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

BENCH=$BENCH_ROOT/tb/reset_x_tb.sv
CELL_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SEED="${SEED:-1}"
OVERRIDES="${RESET_X_OVERRIDE:-}"
PLUSARGS="${RESET_X_PLUSARGS:-}"

if [ -n "$OVERRIDES" ]; then
    WORK=build/${RUN_NAME:-xcheck}/override
else
    WORK=build/${RUN_NAME:-xcheck}/rtl
fi

for file in "$BENCH" "$SOURCE_ROOT/design.json" "$BENCH_ROOT"/tb/macros/*.sv "$CELL_DIR/sg13g2_stdcell.v" "$CELL_DIR/sg13g2_udp.v" $OVERRIDES; do
    [ -f "$file" ] || give_up "missing file: $file"
done

# List the RTL, replacing each overridden module
# Each file in RESET_X_OVERRIDE takes the place of the RTL file that defines
# the same module, so that a planted fault can be shown to fail.
rm -rf "$WORK"
mkdir -p "$WORK"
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
    if len(names) != 1:
        sys.exit(f"override {override} must define exactly one module")
    replaced = [path for path in files if modules_of(path) & names]
    if len(replaced) != 1:
        sys.exit(f"override {override}: no single RTL file defines {names.pop()}")
    files[files.index(replaced[0])] = override

for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing file: {path}")
    print(os.path.abspath(path))
EOF
) || give_up "could not build the file list"

# Write the file list
FILE_LIST="$WORK/files.f"
{
    echo "$RTL_LIST"
    for macro in "$BENCH_ROOT"/tb/macros/*.sv; do
        realpath "$macro"
    done
    echo "-v $CELL_DIR/sg13g2_stdcell.v"
    echo "-v $CELL_DIR/sg13g2_udp.v"
    realpath "$BENCH"
    for plusarg in $PLUSARGS; do
        echo "$plusarg"
    done
} > "$FILE_LIST"
echo "reset_x_check: $(grep -c . "$FILE_LIST") entries in $FILE_LIST"
for override in $OVERRIDES; do
    echo "reset_x_check: $override replaces the RTL file of its module"
done
for plusarg in $PLUSARGS; do
    case "$plusarg" in
        +*) echo "reset_x_check: bench runs with $plusarg" ;;
        *) give_up "RESET_X_PLUSARGS holds '$plusarg', which is not a plusarg" ;;
    esac
done

# Compile and run in four states
LOG="$WORK/sim.log"
echo "reset_x_check: simulating with seed $SEED, log in $LOG"
"$SIMULATE" "$WORK" files.f reset_x_tb "$SEED" 2>&1 \
    | tee "$LOG" | grep --line-buffered '^XCHECK'
status=${PIPESTATUS[0]}
echo "reset_x_check: simulator exit code $status"

# Judge the run
# Exit 1 means unknown outputs were seen. Exit 2 means the check could not
# run or ended without a verdict, so that a planted fault is not mistaken for
# a broken run.
if grep -q '^XCHECK ERROR' "$LOG"; then
    tail -20 "$LOG"
    give_up "the bench stopped early"
fi
if grep -qx 'XCHECK FAIL' "$LOG"; then
    if [ "$status" -eq 0 ]; then
        give_up "the bench failed but the simulator exited 0"
    fi
    cause="unknown outputs"
    if grep -q '^XCHECK [0-9]* samples of gate ' "$LOG"; then
        if grep -q '^XCHECK [0-9]* unknown samples of ' "$LOG"; then
            cause="unknown outputs and clock gate enables not 0 in core reset"
        else
            cause="clock gate enables not 0 in core reset"
        fi
    fi
    echo "reset_x_check: FAIL ($cause, see $LOG)"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    tail -20 "$LOG"
    give_up "the simulator exited $status without a verdict"
fi
if ! grep -qx 'XCHECK PASS' "$LOG"; then
    tail -20 "$LOG"
    give_up "no verdict in $LOG"
fi
echo "reset_x_check: PASS"
