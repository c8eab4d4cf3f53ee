#!/usr/bin/env bash
# Bench runs over a range of core clock periods
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2
NAME=period_sweep

# Stop the sweep
give_up() {
    echo "$NAME: $1"
    echo "$NAME: FAIL (could not run)"
    exit 2
}

# Check the tools and inputs
[ -n "${SIMULATE:-}" ] || give_up "SIMULATE is not set (the make include in tools/ sets it)"
[ -x "$SIMULATE" ] || give_up "simulation command '$SIMULATE' not found"
command -v python3 >/dev/null 2>&1 || give_up "python3 not found"
command -v timeout >/dev/null 2>&1 || give_up "timeout not found"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

# Read the sources from a patched copy where SOURCE_ROOT names one
SOURCE_ROOT=$(realpath "${SOURCE_ROOT:-.}") || give_up "no source folder"
PERIODS="${PERIODS:-6.0 6.3 6.6 7.0 7.52}"
SEEDS="${SEEDS:-1 2}"
JOBS="${JOBS:-4}"
TIME_LIMIT_S="${TIME_LIMIT_S:-600}"
WORK="${SWEEP_DIR:-build/period_sweep}"
CELL_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

for file in "$SOURCE_ROOT/design.json" "$CELL_DIR/sg13g2_stdcell.v" "$CELL_DIR/sg13g2_udp.v"; do
    [ -f "$file" ] || give_up "missing file: $file"
done
case "$JOBS" in
    [1-4]) ;;
    *) give_up "JOBS must be 1 to 4, not '$JOBS'" ;;
esac

rm -rf "$WORK"
mkdir -p "$WORK" || give_up "cannot write $WORK"
WORK=$(realpath "$WORK")

# List the bench's sources and its runs
# The sources go into one file list that every run reads, so the simulator
# builds the bench once and keeps it in the cache for the other runs.
python3 - "$SOURCE_ROOT" "$WORK" <<'EOF' || give_up "could not read the design description"
import glob
import json
import os
import sys

root, work = sys.argv[1:3]
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]

def source(path):
    full = os.path.join(root, path)
    if not os.path.isfile(full):
        sys.exit(f"missing file: {full}")
    return full

lines = []
for folder in design.get("inc") or []:
    lines.append("+incdir+" + os.path.join(root, folder))
for folder in bench.get("inc") or []:
    lines.append("+incdir+" + os.path.join(root, folder))
for name, value in (design.get("defines") or {}).items():
    lines.append(f"+define+{name}={value}")
for name, value in (bench.get("defines") or {}).items():
    lines.append(f"+define+{name}={value}")
lines += [source(path) for path in design["files"]]
lines += sorted(glob.glob(os.path.join(root, "tb/macros/*.sv")))
cell_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
lines += ["-v " + os.path.join(cell_dir, "sg13g2_stdcell.v"), "-v " + os.path.join(cell_dir, "sg13g2_udp.v")]
lines += [source(path) for path in bench["files"]]
with open(os.path.join(work, "bench.f"), "w") as out:
    out.write("\n".join(lines) + "\n")

# Name each run as the sign-off does, after its plusargs
with open(os.path.join(work, "runs.txt"), "w") as out:
    for entry in bench["plusargs"]:
        words = entry.split()
        if not words or not all(word.startswith("+") for word in words):
            sys.exit(f"unreadable plusargs entry: '{entry}'")
        name = ",".join(word[1:] for word in words)
        kept = [word for word in words if not word.startswith(("+seed=", "+period_ns="))]
        out.write(name + "\t" + " ".join(kept) + "\n")
with open(os.path.join(work, "top.txt"), "w") as out:
    out.write(bench["top"] + "\n")
with open(os.path.join(work, "data.txt"), "w") as out:
    for folder in bench.get("data") or []:
        if not os.path.isdir(os.path.join(root, folder)):
            sys.exit(f"missing data folder: {os.path.join(root, folder)}")
        out.write(folder + "\n")
EOF
TOP=$(cat "$WORK/top.txt")
mapfile -t RUN_NAMES < <(cut -f1 "$WORK/runs.txt")
mapfile -t RUN_ARGS < <(cut -f2 "$WORK/runs.txt")
mapfile -t DATA < "$WORK/data.txt"
[ "${#RUN_NAMES[@]}" -gt 0 ] || give_up "the design description lists no runs"

export SIMULATE_CACHE="$WORK/cache"
export SIMULATE_THREADS=1

# Run one run at one period and seed
# The run's own +seed and +period_ns give way to the sweep's, and the
# simulator takes the same seed. The data folders are linked into the run's
# folder, because the bench reads them from where it runs.
simulate() {
    local index=$1 period=$2 seed=$3
    local folder="$WORK/$index/${period}ns_seed$seed"
    mkdir -p "$folder"
    for item in "${DATA[@]}"; do
        mkdir -p "$folder/$(dirname "$item")"
        ln -sfn "$SOURCE_ROOT/$item" "$folder/$item"
    done
    {
        echo "-f $WORK/bench.f"
        printf '%s\n' ${RUN_ARGS[$index]}
        echo "+seed=$seed"
        echo "+period_ns=$period"
    } > "$folder/files.f"

    local start=$SECONDS
    timeout --kill-after=30 "$TIME_LIMIT_S" "$SIMULATE" "$folder" files.f "$TOP" "$seed" > "$folder/sim.log" 2>&1
    local status=$?
    local verdict=FAIL
    local cause
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        cause="no verdict within $TIME_LIMIT_S s"
    elif [ "$status" -ne 0 ]; then
        cause=$(grep -m1 'ERROR\|BENCH FAIL' "$folder/sim.log" || tail -n 1 "$folder/sim.log")
        cause="exit $status: ${cause:-no output}"
        cause=${cause:0:170}
    elif [ "$(tail -n 1 "$folder/sim.log")" != "BENCH PASS" ]; then
        cause="no BENCH PASS at the end: $(tail -n 1 "$folder/sim.log" | cut -c1-160)"
    elif grep -q 'BENCH FAIL\|ERROR' "$folder/sim.log"; then
        cause=$(grep -m1 'BENCH FAIL\|ERROR' "$folder/sim.log" | cut -c1-160)
    else
        verdict=pass
        cause=""
    fi
    echo "$verdict" > "$folder/verdict"
    local done_count
    done_count=$(find "$WORK" -name verdict | wc -l)
    echo "$NAME: [$done_count/$TOTAL] ${RUN_NAMES[$index]} at $period ns, seed $seed: $verdict," \
         "$((SECONDS - start)) s${cause:+, $cause}"
}

TOTAL=$(( ${#RUN_NAMES[@]} * $(wc -w <<< "$PERIODS") * $(wc -w <<< "$SEEDS") ))
echo "$NAME: ${#RUN_NAMES[@]} runs at $PERIODS ns with seeds $SEEDS, $TOTAL in all, $JOBS at a time," \
     "logs in $WORK"

# Build the bench with the first run
# It runs alone, so that the others find the built bench in the cache.
first_period=${PERIODS%% *}
first_seed=${SEEDS%% *}
echo "$NAME: building the bench with ${RUN_NAMES[0]} at $first_period ns, seed $first_seed"
simulate 0 "$first_period" "$first_seed"
[ -n "$(ls -A "$SIMULATE_CACHE" 2>/dev/null)" ] || give_up "the simulator left no built bench in $SIMULATE_CACHE"

# Run the rest, at most JOBS side by side
for period in $PERIODS; do
    for seed in $SEEDS; do
        for index in "${!RUN_NAMES[@]}"; do
            [ "$index" -eq 0 ] && [ "$period" = "$first_period" ] && [ "$seed" = "$first_seed" ] && continue
            while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
                wait -n
            done
            simulate "$index" "$period" "$seed" &
        done
    done
done
wait

# Tabulate run x period x seed
# A run without a verdict file was lost and counts as failed.
failures=0
header="run"
for period in $PERIODS; do
    for seed in $SEEDS; do
        header="$header,$period ns seed $seed"
    done
done
echo "$header" > "$WORK/period_sweep.csv"
for index in "${!RUN_NAMES[@]}"; do
    row="\"${RUN_NAMES[$index]}\""
    for period in $PERIODS; do
        for seed in $SEEDS; do
            verdict=$(cat "$WORK/$index/${period}ns_seed$seed/verdict" 2>/dev/null || echo FAIL)
            [ "$verdict" = pass ] || failures=$((failures + 1))
            row="$row,$verdict"
        done
    done
    echo "$row" >> "$WORK/period_sweep.csv"
done

echo "$NAME: table in $WORK/period_sweep.csv, columns period in ns/seed"
python3 - "$WORK/period_sweep.csv" <<'EOF'
import csv
import sys

rows = list(csv.reader(open(sys.argv[1])))
heads = [head.replace(" ns seed ", "/") for head in rows[0]]
widths = [max(len(row[i]) for row in [heads] + rows[1:]) for i in range(len(rows[0]))]
for row in [heads] + rows[1:]:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
EOF
builds=$(find "$SIMULATE_CACHE" -maxdepth 1 -name '*.image' | wc -l)
if [ "$builds" -ne 1 ]; then
    echo "$NAME: note: the cache holds $builds builds of the bench"
fi

# Judge the sweep
if [ "$failures" -ne 0 ]; then
    echo "$NAME: FAIL ($failures of $TOTAL runs)"
    exit 1
fi
echo "$NAME: PASS ($TOTAL runs)"
