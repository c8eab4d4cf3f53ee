#!/usr/bin/env bash
# Mutant checks of one group
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2
group=${1:?usage: formal/run_mutants.sh GROUP EXPECTED_STATUS}
expected=${2:?usage: formal/run_mutants.sh GROUP EXPECTED_STATUS}
mkdir -p build/formal

# Keep the brackets of the list's names and terms from matching file names
set -f
runs=0
failures=0
while read -r name kind arguments; do
    [[ -z "$name" || "$name" == \#* || "$kind" != "$group" ]] && continue
    runs=$((runs + 1))
    echo "run_mutants: $name"
    started=$SECONDS
    # shellcheck disable=SC2086
    python3 formal/mutant_miter.py $arguments --name "$name" < /dev/null 2>&1 | tee "build/formal/$name.log"
    status=${PIPESTATUS[0]}
    if [ "$status" -eq "$expected" ]; then
        echo "run_mutants: $name: status $status as expected, $((SECONDS - started)) s"
    else
        echo "run_mutants: $name: status $status, expected $expected"
        failures=$((failures + 1))
    fi
done < formal/mutants.list
if [ "$runs" -eq 0 ]; then
    echo "run_mutants: no entry in group $group"
    exit 1
fi
echo "run_mutants: $group, $((runs - failures)) of $runs as expected"
[ "$failures" -eq 0 ]
