#!/usr/bin/env python3
# Power of the waiting states

import argparse
import hashlib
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
def read_run(folder, state, def_input):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        figures = report["figures"]
        digest = report["inputs"][def_input]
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


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def grade_report(config, grade, signoff_dir, tables_dir, def_input):
    runs, units, gates = {}, {}, {}
    for state in STATES:
        run = config if state == "workload" else f"{config}_state_{state}"
        runs[state] = read_run(os.path.join(signoff_dir, run), state, def_input)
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
    return text, {state: runs[state]["figures"]["power_mw"] for state in STATES}


# Compare each listed state with the same state of the baseline, on the baseline's own layout
def baseline_misses(config, grade, baseline, states, figures, signoff_dir):
    if not os.path.isfile(DEF_INPUT):
        fail(f"{DEF_INPUT}: missing, so {baseline}'s runs cannot be held to it")
    layout = file_digest(DEF_INPUT)
    misses = []
    for state, percent in states:
        run = baseline if state == "workload" else f"{baseline}_state_{state}"
        reference = read_run(os.path.join(signoff_dir, run), state, DEF_INPUT)
        if reference["digest"] != layout:
            fail(f"{run}: it judged another DEF than the present {DEF_INPUT}")
        reference_mw = reference["figures"]["power_mw"]
        change = 100.0 * (figures[state] - reference_mw) / reference_mw
        progress(f"{grade}: {state} {figures[state]:.3f} mW against {reference_mw:.3f} mW of {baseline}, "
                 f"{change:+.2f}%")
        if abs(change) > percent:
            misses.append(f"{config} {state} at grade {grade}: {figures[state]:.3f} mW lies {change:+.2f}% from "
                          f"{baseline}'s {reference_mw:.3f} mW, beyond {percent}%")
    return misses


def parse_entries(values, option, fields):
    entries = []
    for value in values or []:
        parts = value.split(":")
        if len(parts) != len(fields):
            fail(f"{option} {value}: expected {':'.join(fields)}")
        entries.append(parts)
    return entries


def parse_number(value, option):
    try:
        return float(value)
    except ValueError:
        fail(f"{option}: {value} is no number")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of the workload and the waiting states by unit")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--tables-dir", required=True, help="breakdown tables, one folder tables_CONFIG_STATE each")
    parser.add_argument("--config", action="append", required=True, help="CONFIG:GRADE, once for each grade")
    parser.add_argument("--def", dest="def_input", default=DEF_INPUT, help="final DEF that every run must have judged")
    parser.add_argument("--max", action="append", help="STATE:GRADE:MW, the most power a state may draw at a grade")
    parser.add_argument("--baseline", action="append",
                        help=f"CONFIG:GRADE, runs of the same states on {DEF_INPUT} to compare with")
    parser.add_argument("--within", action="append", help="STATE:PERCENT, how far a state may lie from the baseline's")
    arguments = parser.parse_args()
    misses = []
    try:
        goals = [(state, grade, parse_number(value, "--max"))
                 for state, grade, value in parse_entries(arguments.max, "--max", ["STATE", "GRADE", "MW"])]
        baselines = dict((grade, config) for config, grade in
                         parse_entries(arguments.baseline, "--baseline", ["CONFIG", "GRADE"]))
        within = [(state, parse_number(value, "--within"))
                  for state, value in parse_entries(arguments.within, "--within", ["STATE", "PERCENT"])]
        configs = parse_entries(arguments.config, "--config", ["CONFIG", "GRADE"])
        for state, grade, _ in goals:
            if state not in STATES or grade not in [grade for _, grade in configs]:
                fail(f"--max {state}:{grade}: no such state or grade in this table")
        for state, _ in within:
            if state not in STATES:
                fail(f"--within {state}: no such state in this table")
        if bool(baselines) != bool(within) or set(baselines) - {grade for _, grade in configs}:
            fail("--baseline and --within go together, with a baseline for a grade of this table")
        for config, grade in configs:
            text, figures = grade_report(config, grade, arguments.signoff_dir, arguments.tables_dir,
                                         arguments.def_input)
            print(text, flush=True)

            # Hold each state to its goal and to the baseline
            for state, goal_grade, limit in goals:
                if goal_grade == grade:
                    verdict = "over" if figures[state] > limit else "within"
                    progress(f"{grade}: {state} {figures[state]:.3f} mW, {verdict} the goal of {limit} mW")
                    if figures[state] > limit:
                        misses.append(f"{config} {state} at grade {grade}: {figures[state]:.3f} mW, "
                                      f"over the goal of {limit} mW")
            if grade in baselines:
                misses += baseline_misses(config, grade, baselines[grade], within, figures, arguments.signoff_dir)
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        return 1
    for miss in misses:
        print(f"FAIL {miss}", flush=True)
    if misses:
        return 1
    progress(f"every state of {len(arguments.config)} grade(s) read over its window on one final DEF"
             + (", and every goal met" if goals or baselines else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
