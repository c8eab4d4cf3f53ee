#!/usr/bin/env bash
# Mutant checks of one group
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2
group=${1:?usage: formal/run_mutants.sh GROUP EXPECTED_STATUS}
expected=${2:?usage: formal/run_mutants.sh GROUP EXPECTED_STATUS}
limit=${FORMAL_JOBS:-4}
list=${MUTANT_LIST:-formal/mutants.list}
mkdir -p build/formal
if [ ! -f "$list" ]; then
    echo "run_mutants: no list $list"
    exit 2
fi
echo "run_mutants: group $group of $list"

# Keep the brackets of the list's names and terms from matching file names
set -f

# Start each row of the group, at most FORMAL_JOBS at a time
# Each proof runs on one core, so the rows run side by side and their logs are
# read back in the list's order once all have ended.
names=()
while read -r name kind arguments; do
    [[ -z "$name" || "$name" == \#* || "$kind" != "$group" ]] && continue
    while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do
        wait -n
    done
    names+=("$name")
    echo "run_mutants: $name started"
    rm -f "build/formal/$name.status" "build/formal/$name.time"
    (
        started=$SECONDS
        # shellcheck disable=SC2086
        python3 formal/mutant_miter.py $arguments --name "$name" < /dev/null > "build/formal/$name.log" 2>&1
        echo $? > "build/formal/$name.status"
        echo $((SECONDS - started)) > "build/formal/$name.time"
    ) &
done < "$list"
wait

if [ "${#names[@]}" -eq 0 ]; then
    echo "run_mutants: no entry in group $group"
    exit 1
fi

# Judge each row by its exit status
failures=0
for name in "${names[@]}"; do
    echo "run_mutants: $name"
    cat "build/formal/$name.log"
    if [ ! -s "build/formal/$name.status" ]; then
        echo "run_mutants: $name: no exit status"
        failures=$((failures + 1))
        continue
    fi
    status=$(cat "build/formal/$name.status")
    if [ "$status" -eq "$expected" ]; then
        echo "run_mutants: $name: status $status as expected, $(cat "build/formal/$name.time") s"
    else
        echo "run_mutants: $name: status $status, expected $expected"
        failures=$((failures + 1))
    fi
done
echo "run_mutants: $group, $((${#names[@]} - failures)) of ${#names[@]} as expected"
[ "$failures" -eq 0 ]
