#!/usr/bin/env bash
# Port check of mutant 91
# Usage: formal/mutant_port_check.sh [MUTANT_FILE]
# Simulates the whole block twice from one stimulus, with the RTL crossing and
# with the mutant in its place, and compares every output port in every clk
# cycle. The mutant is the RTL crossing with the case's patch applied, or
# MUTANT_FILE where one is given. Exit 0 means a port differs, 1 that none
# does, 2 that the check could not run.
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2
NAME=mutant_port_check
CASE_DIR=tests/cases/mutant_91_ports
HARNESS=$CASE_DIR/port_trace_tb.sv
WORK=build/formal/mutant_91_ports
CELL_DIR="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SEED=1
TIME_LIMIT_S=600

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
for file in "$HARNESS" "$CASE_DIR/control_crossing.patch" design.json tb/macros/*.sv "$CELL_DIR/sg13g2_stdcell.v" \
        "$CELL_DIR/sg13g2_udp.v"; do
    [ -f "$file" ] || give_up "missing file: $file"
done

# Build the mutant from the RTL crossing and the case's patch
if [ $# -ge 1 ]; then
    MUTANT=$1
    [ -f "$MUTANT" ] || give_up "missing file: $MUTANT"
else
    MUTANT=$WORK/patched/control_crossing.sv
    mkdir -p "$WORK/patched"
    cp rtl/control_crossing.sv "$MUTANT"
    patch --quiet --no-backup-if-mismatch "$MUTANT" "$CASE_DIR/control_crossing.patch" \
        || give_up "the case's patch does not apply to rtl/control_crossing.sv"
    echo "$NAME: mutant built from rtl/control_crossing.sv and $CASE_DIR/control_crossing.patch"
fi
if cmp -s "$MUTANT" rtl/control_crossing.sv; then
    echo "$NAME: $MUTANT is the same text as the RTL crossing"
fi

# Write the file list of one run
# The second argument takes the place of the crossing's RTL file.
write_file_list() {
    local folder=$1 crossing=$2
    mkdir -p "$folder"
    python3 - "$crossing" > "$folder/files.f" <<'EOF' || return 1
import json
import os
import sys

files = json.load(open("design.json"))["files"]
if "rtl/control_crossing.sv" not in files:
    sys.exit("design.json lists no rtl/control_crossing.sv")
for path in files:
    print(os.path.abspath(sys.argv[1] if path == "rtl/control_crossing.sv" else path))
EOF
    {
        for macro in tb/macros/*.sv; do
            realpath "$macro"
        done
        echo "-v $CELL_DIR/sg13g2_stdcell.v"
        echo "-v $CELL_DIR/sg13g2_udp.v"
        realpath "$HARNESS"
    } >> "$folder/files.f"
}

# Simulate one copy and keep its port trace
run_copy() {
    local label=$1 crossing=$2
    local folder=$WORK/$label
    rm -rf "$folder"
    write_file_list "$folder" "$crossing" || give_up "could not write the file list of the $label run"
    echo "$NAME: simulating the $label copy with $crossing, log in $folder/sim.log"
    timeout --kill-after=30 "$TIME_LIMIT_S" "$SIMULATE" "$folder" files.f port_trace_tb "$SEED" > "$folder/sim.log" 2>&1
    local status=$?
    [ "$status" -eq 0 ] || { tail -20 "$folder/sim.log"; give_up "the $label run exited $status"; }
    grep -qx 'PORTS END' "$folder/sim.log" || { tail -20 "$folder/sim.log"; give_up "the $label run ended without its last trace line"; }
    grep '^PORTS [0-9]' "$folder/sim.log" > "$folder/ports.txt"
    grep -m1 '^SUMMARY' "$folder/sim.log" | sed "s/^SUMMARY/$NAME: $label run,/"
}

mkdir -p "$WORK"
run_copy original rtl/control_crossing.sv
run_copy mutant "$MUTANT"

# Compare the traces
# A cycle with an unknown value makes the comparison void, because an unknown
# on one side only would pass for a difference of the mutant.
python3 - "$WORK/original/ports.txt" "$WORK/mutant/ports.txt" <<'EOF'
import re
import sys

def read_trace(path):
    cycles = []
    for line in open(path):
        _, cycle, time, *fields = line.split()
        cycles.append((int(cycle), time, dict(field.split("=") for field in fields)))
    return cycles

original = read_trace(sys.argv[1])
mutant = read_trace(sys.argv[2])
if not original or len(original) != len(mutant):
    print(f"mutant_port_check: traces of {len(original)} and {len(mutant)} cycles")
    sys.exit(2)
for trace, label in ((original, "original"), (mutant, "mutant")):
    for cycle, time, ports in trace:
        unknown = [name for name, value in ports.items() if re.search("[xz]", value, re.IGNORECASE)]
        if unknown:
            print(f"mutant_port_check: {label} run has unknown {', '.join(unknown)} in cycle {cycle}")
            sys.exit(2)
print(f"mutant_port_check: comparing {len(original)} cycles of {', '.join(original[0][2])}")
differing = 0
first = None
for (cycle, time, ports), (_, _, mutant_ports) in zip(original, mutant):
    names = [name for name in ports if ports[name] != mutant_ports[name]]
    if names:
        differing += 1
        if first is None:
            first = (cycle, time, names, ports, mutant_ports)
if first is None:
    print("mutant_port_check: every port equal in every cycle")
    sys.exit(1)
cycle, time, names, ports, mutant_ports = first
print(f"mutant_port_check: first difference in cycle {cycle}, sampled at {time} ns")
for name in names:
    print(f"mutant_port_check: {name}: original {ports[name]}, mutant {mutant_ports[name]}")
print(f"mutant_port_check: {differing} of {len(original)} cycles differ")
EOF
status=$?

# Judge the comparison
case "$status" in
    0) echo "$NAME: PASS (the mutant changes a port)" ;;
    1) echo "$NAME: FAIL (no port difference)"; exit 1 ;;
    *) give_up "the comparison found no verdict" ;;
esac
