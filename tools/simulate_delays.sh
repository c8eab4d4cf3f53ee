#!/usr/bin/env bash
# Four-state simulation with annotated delays
# Usage: tools/simulate_delays.sh FOLDER FILE_LIST TOP SEED SDF SCOPE SELECT REPORT [PLUSARGS...]
# Runs in FOLDER, so the file list's relative paths count from there. SELECT is
# min or max, the value of each SDF triple to annotate on SCOPE. REPORT gets one
# row per timing-check violation, with times in ps.
set -uo pipefail
folder=$1
file_list=$2
top=$3
seed=$4
sdf=$(realpath "$5")
scope=$6
select=$7
report=$8
shift 8
threads=${SIMULATE_THREADS:-2}

command -v poppy >/dev/null 2>&1 || { echo "simulate: the simulator poppy is not installed"; exit 2; }
case "$select" in
    min|max) ;;
    *) echo "simulate: SELECT must be min or max, not '$select'"; exit 2 ;;
esac
cd "$folder" || exit 2
log=simulator.log
raw=simulator_checks.tsv
rm -f "$log" "$raw" "$report"

# Simulate with paths and checks
# Negative check limits act through delayed copies of the clock and data, as
# the cell models expect. Violations are listed and leave the notifiers at
# rest, so a flop that samples an asynchronous input takes the old or the new
# value instead of an unknown. The wires from the output buffers to the ports
# are annotated too.
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed "$seed" \
    --threads "$threads" --build-threads "$threads" \
    -sdf "$select:$scope=$sdf" -sdf_port_wires -neg_tchk -tchk_report "$raw" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Check that every entry of the SDF was annotated
annotation=$(grep -m1 '^\[sdf\] ' "$log")
if [ -z "$annotation" ]; then
    echo "simulate: no annotation summary in $folder/$log"
    exit 3
fi
python3 - "$annotation" "$sdf" <<'EOF' || exit 3
import re
import sys

line, sdf_path = sys.argv[1:3]
figures = {
    "matched": r"cells (\d+)/(\d+) matched",
    "not found": r"\((\d+) not found",
    "type mismatch": r"(\d+) CELLTYPE mismatch",
    "paths": r"IOPATH (\d+) \((\d+) applied\)",
    "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "parse errors": r"parse errors (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "macros": r"macro shells: (\d+)/(\d+) matched",
    "unsolved": r"(\d+) infeasible",
}
found = {}
for name, pattern in figures.items():
    match = re.search(pattern, line)
    if match is None:
        sys.exit(f"simulate: annotation summary without '{name}': {line}")
    found[name] = [int(value) for value in match.groups()]

faults = []
if found["matched"][0] != found["matched"][1] or found["not found"][0] or found["type mismatch"][0]:
    faults.append(f"{found['matched'][0]} of {found['matched'][1]} cells matched")
if found["paths"][0] != found["paths"][1]:
    faults.append(f"{found['paths'][1]} of {found['paths'][0]} paths applied")
# Allow only wires to the output ports that round to 0 ps to go unapplied
# A port's name holds no divider, where an instance pin's holds one that is not
# escaped, whichever divider the file states.
with open(sdf_path) as sdf:
    text = sdf.read()
divider = re.search(r"\(DIVIDER\s+(\S)\s*\)", text[:2000])
if divider is None:
    sys.exit("simulate: the SDF header states no divider")
plain = r"[^\s\\" + re.escape(divider.group(1)) + "]"
port_wire = re.compile(r"\(INTERCONNECT \S+ (?:\\.|" + plain + r")+ ((?:\([\d.:]*\)\s*)+)\)")
zero_port_wires = sum(
    1 for values in port_wire.findall(text)
    if all(float(value) < 0.0005 for value in re.findall(r"[\d.]+", values)))
unapplied = found["wires"][0] - found["wires"][1]
if found["wires"][2] or unapplied > zero_port_wires:
    faults.append(f"{found['wires'][1]} of {found['wires'][0]} wire delays applied, "
                  f"{found['wires'][2]} unresolved, {zero_port_wires} port wires round to 0 ps")
if found["checks"][0] != found["checks"][1]:
    faults.append(f"{found['checks'][1]} of {found['checks'][0]} checks applied")
if found["parse errors"][0] or found["skipped"][0]:
    faults.append(f"{found['parse errors'][0]} parse errors, {found['skipped'][0]} constructs skipped")
if found["macros"][0] != found["macros"][1]:
    faults.append(f"{found['macros'][0]} of {found['macros'][1]} memories matched")
if faults:
    sys.exit("simulate: annotation incomplete: " + ", ".join(faults))
print(f"ANNOTATION complete: {found['matched'][0]} cells, {found['paths'][1]} path delays, "
      f"{found['wires'][1]} of {found['wires'][0]} wire delays{' (the rest round to 0 ps)' if unapplied else ''}, "
      f"{found['checks'][1]} timing checks, {found['macros'][0]} memories timed at their pins, "
      f"{found['unsolved'][0]} negative check pairs without an exact delayed-signal solution")
EOF

# Convert the violation list
summary=$(grep -m1 '^\[tchk\] ' "$log")
if [ -z "$summary" ] || [ ! -f "$raw" ]; then
    echo "simulate: no timing-check summary or list in $folder"
    exit 3
fi
python3 - "$summary" "$raw" "$report" <<'EOF' || exit 3
import re
import sys

summary, raw_path, report_path = sys.argv[1:4]
match = re.search(r"unit 1ps\): (\d+) violation", summary)
if match is None:
    sys.exit(f"simulate: unreadable timing-check summary: {summary}")
expected = int(match.group(1))

rows = open(raw_path).read().splitlines()
header = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
if not rows or rows[0].split("\t") != header:
    sys.exit(f"simulate: unexpected violation list header in {raw_path}")
with open(report_path, "w") as report:
    report.write("time_ps\tinstance\tcell\tcheck\treference_ps\tdata_ps\tlimit_ps\tshort_ps\n")
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != len(header) or not all(re.fullmatch(r"-?\d+", fields[i]) for i in (0, 4, 5, 6, 7)):
            sys.exit(f"simulate: unreadable violation at {raw_path}:{number}: {row}")
        fields[3] = fields[3].lstrip("$")
        report.write("\t".join(fields) + "\n")
if len(rows) - 1 != expected:
    sys.exit(f"simulate: {len(rows) - 1} violations listed, {expected} counted")
print(f"TIMING CHECKS {expected} violations")
EOF

exit "$status"
