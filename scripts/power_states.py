#!/usr/bin/env python3
# Power of the waiting states

import argparse
import json
import os
import re
import sys

from power_breakdown import Failure, fail, text_table

STATES = ["workload", "stream", "idle", "reset"]
WINDOW = re.compile(r"activity is counted from ([0-9.e+]+) to ([0-9.e+]+) ns")
MIN_WINDOW_NS = 10000.0
TOLERANCE_MW = 0.01
DEF_INPUT = "build/pnr/final.def"
FIGURES = [("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
           ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"),
           ("leakage_power_mw", "leakage")]


def progress(message):
    print(f"power-states: {message}", flush=True)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if len(rows) < 2:
        fail(f"{path}: no rows")
    return rows[0], rows[1:]


def column(header, name, path):
    if name not in header:
        fail(f"{path}: no column {name}")
    return header.index(name)


# Read one run's report and judge its window
def read_run(folder, state):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        figures = report["figures"]
        digest = report["inputs"][DEF_INPUT]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no power check, figures or final DEF ({error})")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    windows = [WINDOW.search(note) for note in power.get("notes", [])]
    windows = [match for match in windows if match]
    if state == "workload":
        if windows:
            fail(f"{path}: the workload's power was read over a window, not the whole run")
        window = None
    else:
        if len(windows) != 1:
            fail(f"{path}: the power check read the whole run, not the {state} window")
        window = (float(windows[0].group(1)), float(windows[0].group(2)))
        if window[1] - window[0] < MIN_WINDOW_NS:
            fail(f"{path}: the {state} window lasts {window[1] - window[0]:.0f} ns, under {MIN_WINDOW_NS:.0f} ns")
    for key, _ in [("power_mw", "")] + FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    return {"figures": figures, "digest": digest, "window": window}


# Read one run's unit and clock tables from the breakdown
def read_tables(folder, run_power):
    path = os.path.join(folder, "units.tsv")
    header, rows = read_tsv(path)
    name, value = column(header, "Unit", path), column(header, "mW", path)
    units = {}
    for row in rows:
        try:
            units[row[name]] = float(row[value])
        except (ValueError, IndexError):
            fail(f"{path}: unparsed row {row}")
    if abs(units.get("Total", -1.0) - run_power) > TOLERANCE_MW:
        fail(f"{path}: total {units.get('Total')} mW, the run's power_mw is {run_power:.3f} mW")
    path = os.path.join(folder, "clock_tree.tsv")
    header, rows = read_tsv(path)
    name, clocked = column(header, "Branch", path), column(header, "Clocked", path)
    gates = {}
    for row in rows:
        if row[name].endswith("gate") and row[clocked]:
            try:
                gates[row[name]] = float(row[clocked])
            except ValueError:
                fail(f"{path}: unparsed row {row}")
    if not gates:
        fail(f"{path}: no clock gate rows")
    return units, gates


def grade_report(config, grade, signoff_dir, tables_dir):
    runs, units, gates = {}, {}, {}
    for state in STATES:
        run = config if state == "workload" else f"{config}_state_{state}"
        runs[state] = read_run(os.path.join(signoff_dir, run), state)
        units[state], gates[state] = read_tables(os.path.join(tables_dir, f"tables_{config}_{state}"),
                                                 runs[state]["figures"]["power_mw"])
        window = runs[state]["window"]
        span = "the whole run" if window is None else f"{window[0]:.0f} to {window[1]:.0f} ns"
        progress(f"{grade}: {state} {runs[state]['figures']['power_mw']:.3f} mW over {span}")
    digests = {runs[state]["digest"] for state in STATES}
    if len(digests) != 1:
        fail(f"{config}: the runs judged different final DEFs")
    for state in STATES:
        if set(units[state]) != set(units["workload"]):
            fail(f"{config}: the {state} breakdown has other units than the workload's")

    # Power by unit
    header = ["Unit"] + [f"{state} mW" for state in STATES]
    rows = [[unit] + [f"{units[state][unit]:.3f}" for state in STATES]
            for unit in units["workload"] if unit != "Total" and unit != "fill"]
    total = ["Total"] + [f"{runs[state]['figures']['power_mw']:.3f}" for state in STATES]
    notes = ["Of the total: " + ", ".join(
        f"{label} " + "/".join(f"{runs[state]['figures'][key]:.3f}" for state in STATES) for key, label in FIGURES)
        + f" mW, in the order {', '.join(STATES)}."]
    text = text_table({"title": f"Power by unit and state at grade {grade}", "header": header, "rows": rows,
                       "total": total, "notes": notes})

    # Clocked share of every gate
    header = ["Clock gate"] + [f"{state} clocked" for state in STATES]
    rows = [[gate] + [f"{gates[state].get(gate, 0.0):.3f}" for state in STATES] for gate in sorted(gates["workload"])]
    total = ["Gates open in every cycle"] + [str(sum(gates[state].get(gate, 0.0) > 0.999 for gate in gates["workload"]))
                                             for state in STATES]
    text += "\n" + text_table({"title": f"Clock gates by state at grade {grade}", "header": header, "rows": rows,
                               "total": total, "notes": []})
    return text


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of the workload and the waiting states by unit")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--tables-dir", required=True, help="breakdown tables, one folder tables_CONFIG_STATE each")
    parser.add_argument("--config", action="append", required=True, help="CONFIG:GRADE, once for each grade")
    arguments = parser.parse_args()
    try:
        for entry in arguments.config:
            config, _, grade = entry.partition(":")
            if not grade:
                fail(f"--config {entry}: expected CONFIG:GRADE")
            print(grade_report(config, grade, arguments.signoff_dir, arguments.tables_dir), flush=True)
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        return 1
    progress(f"every state of {len(arguments.config)} grade(s) read over its window on one final DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
