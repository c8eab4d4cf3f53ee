#!/usr/bin/env python3
# Power states whose idle run was read without its window
# Writes a sign-off folder and breakdown tables of one grade in which every run
# passed, but the idle run's power check read the whole run, as it does when the
# configuration's window is lost.

import argparse
import json
import os

STATES = ["workload", "stream", "idle", "reset"]
POWER = {"workload": 61.79, "stream": 72.95, "idle": 4.41, "reset": 35.20}
WINDOWS = {"stream": (18548, 63668), "idle": None, "reset": (99237, 114278)}


def write_run(folder, state):
    os.makedirs(folder, exist_ok=True)
    notes = ["activity comes from a run without cell delays, so glitch power is left out"]
    if WINDOWS.get(state):
        notes.append(f"activity is counted from {WINDOWS[state][0]} to {WINDOWS[state][1]} ns of the run's 114278")
    figures = {"power_mw": POWER[state], "clock_power_mw": 1.0, "sequential_power_mw": 1.0,
               "combinational_power_mw": 1.0, "macro_power_mw": 1.0, "leakage_power_mw": 0.01}
    report = {"checks": {"power": {"status": "pass", "notes": notes}}, "figures": figures,
              "inputs": {"build/pnr/final.def": "0" * 64}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)


def write_tables(folder, state):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "units.tsv"), "w") as handle:
        handle.write("Unit\tCells\tArea um2\tMemory mW\tLogic mW\tmW\t%\n")
        handle.write(f"intake\t1\t1\t\t0\t{POWER[state]:.3f}\t100.0\n")
        handle.write(f"Total\t1\t1\t0\t0\t{POWER[state]:.3f}\t100.0\n")
    with open(os.path.join(folder, "clock_tree.tsv"), "w") as handle:
        handle.write("Branch\tClocked\tBuffers\tBuffer mW\tGate mW\tFlops\tFlop mW\tMacros\n")
        handle.write("u_column_intake.u_port_gate\t1.000\t1\t0\t0\t1\t0\t\n")


def main():
    parser = argparse.ArgumentParser(description="Write power state runs with the idle window lost")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for state in STATES:
        run = "rank_match" if state == "workload" else f"rank_match_state_{state}"
        write_run(os.path.join(arguments.out, "signoff", run), state)
        write_tables(os.path.join(arguments.out, "tables", f"tables_rank_match_{state}"), state)
    print(f"power_states_unwindowed: wrote {arguments.out}, the idle run read without its window")


if __name__ == "__main__":
    main()
