#!/usr/bin/env bash
# Netlist simulation with annotated delays
# Usage: scripts/netlist_delay_sim.sh NETLIST SDF CORNER WORK_FOLDER
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2

# Stop the check
give_up() {
    echo "delay_sim: $1"
    echo "delay_sim: FAIL (could not run)"
    exit 2
}

[ $# -eq 4 ] || give_up "usage: scripts/netlist_delay_sim.sh NETLIST SDF CORNER WORK_FOLDER"
NETLIST=$1
SDF=$2
CORNER=$3
WORK=$4
RUNS=${DELAY_SIM_RUNS:-workload sweep_ring sweep_core resets release_in_transfer ring_reset_edge test_mode_release}
ROWS=${DELAY_SIM_ROWS:-4}
JOBS=${DELAY_SIM_JOBS:-2}
TIME_LIMIT_S=${DELAY_SIM_TIME_LIMIT_S:-1800}
SEEDS=${DELAY_SIM_SEEDS:-1 2}
# Extra plusargs of a case, given to every run
read -r -a EXTRA_PLUSARGS <<< "${DELAY_SIM_PLUSARGS:-}"
# Take the core period of the grade that make names
CLK_PERIOD_NS=${CLK_PERIOD_NS:-}
[ -n "$CLK_PERIOD_NS" ] || give_up "CLK_PERIOD_NS is not set (make sets it from the speed grade)"
RING_PERIOD_NS=50.0
TOP=netlist_delay_top
SCOPE=$TOP.bench.dut
CELL_DIR="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Pick the delay of each SDF triple
# The slow file is read at its maximum and the fast file at its minimum, the
# values that the setup and the hold analysis of that corner use.
case "$CORNER" in
    slow) SELECT=max; VOLTAGE=1.080 ;;
    typ) SELECT=max; VOLTAGE=1.200 ;;
    fast) SELECT=min; VOLTAGE=1.320 ;;
    *) give_up "unknown corner '$CORNER' (slow, typ or fast)" ;;
esac

# Check the tools and inputs
[ -n "${SIMULATE_DELAYS:-}" ] || give_up "SIMULATE_DELAYS is not set (the make file sets it)"
[ -x "$SIMULATE_DELAYS" ] || give_up "simulation command '$SIMULATE_DELAYS' not found"
for tool in python3 timeout sha256sum; do
    command -v "$tool" >/dev/null 2>&1 || give_up "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

# Read the sources from a patched copy where SOURCE_ROOT names one
export SOURCE_ROOT="${SOURCE_ROOT:-.}"
for file in "$NETLIST" "$SDF" "$SOURCE_ROOT/tb/rank_match_tb.sv" "$SOURCE_ROOT/tb/netlist_delay_top.sv" scripts/judge_delay_run.py \
    scripts/write_flop_trace.py \
    "$CELL_DIR/sg13g2_stdcell.v" "$CELL_DIR/sg13g2_udp.v"; do
    [ -f "$file" ] || give_up "missing file: $file"
done
macros=("$SOURCE_ROOT"/tb/macros/*.sv)
[ -f "${macros[0]}" ] || give_up "no memory models in tb/macros"
[ "$JOBS" -ge 1 ] && [ "$JOBS" -le 2 ] || give_up "DELAY_SIM_JOBS must be 1 or 2"
for run in $RUNS; do
    case "$run" in
        resets|sweep_core|sweep_ring|workload|release_in_transfer|ring_reset_edge|test_mode_release) ;;
        *) give_up "unknown run '$run'" ;;
    esac
done
for seed in $SEEDS; do
    [[ "$seed" =~ ^[1-9][0-9]*$ ]] || give_up "seed '$seed' is not a positive number"
done
[ -n "$SEEDS" ] || give_up "no seed in DELAY_SIM_SEEDS"

# Copy the inputs
# The runs read private copies, so that a rebuild of the views or an edit of
# the bench during the runs cannot mix two states.
rm -rf "$WORK"
mkdir -p "$WORK/inputs/macros" || give_up "cannot create $WORK"
cp "$NETLIST" "$WORK/inputs/rank_match.v" || give_up "cannot copy $NETLIST"
cp "$SDF" "$WORK/inputs/rank_match.sdf" || give_up "cannot copy $SDF"
cp "$SOURCE_ROOT/tb/rank_match_tb.sv" "$SOURCE_ROOT/tb/netlist_delay_top.sv" "$WORK/inputs/" || give_up "cannot copy the bench"
cp "${macros[@]}" "$WORK/inputs/macros/" || give_up "cannot copy the memory models"
WORK=$(realpath "$WORK")
echo "delay_sim: corner $CORNER, netlist $NETLIST, SDF $SDF"
[ ${#EXTRA_PLUSARGS[@]} -eq 0 ] || echo "delay_sim: extra plusargs ${EXTRA_PLUSARGS[*]}"
echo "delay_sim: repository at $(git rev-parse --short HEAD 2>/dev/null || echo unknown) with" \
    "$(git status --porcelain -- tb rtl 2>/dev/null | wc -l) changed or new files in tb and rtl"
( cd "$WORK/inputs" && sha256sum rank_match.v rank_match.sdf rank_match_tb.sv netlist_delay_top.sv macros/*.sv ) \
    | sed 's/^/delay_sim: sha256 /'

# Check that the SDF belongs to this design and corner
python3 - "$WORK/inputs/rank_match.sdf" "$VOLTAGE" <<'EOF' || give_up "the SDF does not fit"
import re
import sys

path, voltage = sys.argv[1:3]
with open(path) as sdf:
    head = sdf.read(2000)
expected = {
    "DESIGN": r'\(DESIGN\s+"rank_match"\)',
    "DIVIDER": r"\(DIVIDER\s+/\)",
    "VOLTAGE": r"\(VOLTAGE\s+" + re.escape(voltage) + r"::" + re.escape(voltage) + r"\)",
    "TIMESCALE": r"\(TIMESCALE\s+1\s*ns\)",
}
for name, pattern in expected.items():
    if not re.search(pattern, head):
        sys.exit(f"delay_sim: the SDF header has no {name} as expected ({pattern})")
EOF

# Choose the core's configuration copy term
# The netlist has a second request stage from release 2.6 on.
copy_define=
if grep -q '^ *wire \\u_control_crossing\.config_req_held ;' "$WORK/inputs/rank_match.v"; then
    copy_define="+define+CONFIG_REQ_HELD"
    echo "delay_sim: configuration copy term config_req_sync && config_req_held"
else
    echo "delay_sim: configuration copy term config_req_sync"
fi

# Write the file list
{
    echo "+define+BENCH_NETLIST"
    [ -z "$copy_define" ] || echo "$copy_define"
    echo "-v $CELL_DIR/sg13g2_stdcell.v"
    echo "-v $CELL_DIR/sg13g2_udp.v"
    for macro in "${macros[@]}"; do
        echo "$WORK/inputs/macros/$(basename "$macro")"
    done
    echo "$WORK/inputs/rank_match.v"
    echo "$WORK/inputs/rank_match_tb.sv"
    echo "$WORK/inputs/netlist_delay_top.sv"
} > "$WORK/files.f"

# Run one bench test from one seed
simulate() {
    local run=$1 seed=$2 folder=$3 file_list=$4
    local plusargs=(+test="$run" +seed="$seed" +period_ns="$CLK_PERIOD_NS")
    [ "$run" != workload ] || plusargs+=(+rows="$ROWS")
    plusargs+=("${EXTRA_PLUSARGS[@]}")
    mkdir -p "$folder"
    echo "delay_sim: $CORNER $run seed $seed started, log in $folder/sim.log"
    local start=$SECONDS
    timeout --kill-after=30 "$TIME_LIMIT_S" "$SIMULATE_DELAYS" "$folder" "$file_list" "$TOP" "$seed" \
        "$WORK/inputs/rank_match.sdf" "$SCOPE" "$SELECT" "$folder/violations.tsv" "${plusargs[@]}" \
        > "$folder/sim.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$folder/status"
    echo "delay_sim: $CORNER $run seed $seed ended with exit code $status after $((SECONDS - start)) s"
}

# Start a run when fewer than JOBS are running
start_run() {
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    simulate "$@" &
}

# Run the tests from each seed
export SIMULATE_THREADS=$(( 4 / JOBS ))
for run in $RUNS; do
    for seed in $SEEDS; do
        start_run "$run" "$seed" "$WORK/${run}_seed$seed" "$WORK/files.f"
    done
done
wait

# Judge one run
# A run that ends without a verdict counts as failed and makes the whole check
# end with exit code 2, so that it is never read as a found fault. Exit code 3
# asks for a second run with a trace.
judge() {
    local run=$1 seed=$2 folder=$3
    shift 3
    local status seconds
    read -r status seconds < "$folder/status" || { status=2; seconds=0; }
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo "delay_sim: $CORNER $run seed $seed: no verdict within $TIME_LIMIT_S s"
        tail -5 "$folder/sim.log"
        echo "delay_sim: $CORNER $run seed $seed: FAIL (time limit), $seconds s"
        return 2
    fi
    python3 scripts/judge_delay_run.py --netlist "$WORK/inputs/rank_match.v" --sdf "$WORK/inputs/rank_match.sdf" \
        --log "$folder/sim.log" --violations "$folder/violations.tsv" --classified "$folder/violations_classified.tsv" \
        --scope "$SCOPE" --run "$run" --seed "$seed" --corner "$CORNER" --status "$status" --seconds "$seconds" \
        --clk-period "$CLK_PERIOD_NS" --ring-period "$RING_PERIOD_NS" "$@"
    local verdict=$?
    [ "$verdict" -le 1 ] || [ "$verdict" -eq 3 ] || tail -5 "$folder/sim.log"
    return "$verdict"
}

# Count one verdict
passed=0
failed=0
broken=0
failures=()
count() {
    local run=$1 seed=$2 verdict=$3
    if [ "$verdict" -eq 0 ]; then
        passed=$((passed + 1))
        return
    fi
    [ "$verdict" -eq 1 ] || broken=$((broken + 1))
    failed=$((failed + 1))
    failures+=("$run seed $seed")
}

# Judge each run
traced=()
for run in $RUNS; do
    for seed in $SEEDS; do
        folder="$WORK/${run}_seed$seed"
        judge "$run" "$seed" "$folder" --trace-request "$folder/trace_request.txt"
        verdict=$?
        if [ "$verdict" -eq 3 ]; then
            traced+=("$run:$seed")
        else
            count "$run" "$seed" "$verdict"
        fi
    done
done

# Run again with a trace where only setup or hold checks at scan flops fail
# The second run adds a module that prints each change of D and SCE at those
# flops. It must list the same violations as the first, and its verdict with
# the trace stands for both.
for entry in "${traced[@]}"; do
    run=${entry%:*}
    seed=${entry#*:}
    folder="$WORK/${run}_seed${seed}_trace"
    mkdir -p "$folder"
    cp "$WORK/${run}_seed$seed/trace_request.txt" "$folder/traced.txt"
    if ! python3 scripts/write_flop_trace.py --instances "$folder/traced.txt" --scope "$SCOPE" \
            --out "$folder/flop_trace.sv"; then
        echo "2 0" > "$folder/status"
        continue
    fi
    { echo "+define+NETLIST_TRACE"; echo "$folder/flop_trace.sv"; cat "$WORK/files.f"; } > "$folder/files.f"
    start_run "$run" "$seed" "$folder" "$folder/files.f"
done
wait
for entry in "${traced[@]}"; do
    run=${entry%:*}
    seed=${entry#*:}
    folder="$WORK/${run}_seed${seed}_trace"
    judge "$run" "$seed" "$folder" --traced "$folder/traced.txt" \
        --first-violations "$WORK/${run}_seed$seed/violations.tsv"
    count "$run" "$seed" $?
done

echo "delay_sim: $CORNER: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || echo "delay_sim: $CORNER: failed: $(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')"
[ "$broken" -eq 0 ] || exit 2
[ "$failed" -eq 0 ]
