#!/usr/bin/env bash
# Four-state simulation of one bench
# Usage: tools/simulate.sh FOLDER FILE_LIST TOP SEED [RANDOM_MODULE]
# Runs in FOLDER, so the file list's relative paths count from there. With
# RANDOM_MODULE, every instance of that module starts from random values drawn
# from SEED instead of from unknowns. SIMULATE_THREADS sets the threads (2 by
# default). SIMULATE_CACHE names a folder where the built bench is kept, so
# that later runs of the same sources skip the build.
set -uo pipefail
folder=$1
file_list=$2
top=$3
seed=$4
threads=${SIMULATE_THREADS:-2}
random_start=()
if [ $# -ge 5 ]; then
    random_start=(--two-state="random:$seed" --two-state-module "$5")
fi
cache=()
if [ -n "${SIMULATE_CACHE:-}" ]; then
    mkdir -p "$SIMULATE_CACHE" || exit 2
    cache=(--cache "$(realpath "$SIMULATE_CACHE")")
fi
command -v poppy >/dev/null 2>&1 || { echo "simulate: the simulator poppy is not installed"; exit 2; }
cd "$folder" && exec poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed "$seed" \
    --threads "$threads" --build-threads "$threads" "${random_start[@]}" "${cache[@]}"
