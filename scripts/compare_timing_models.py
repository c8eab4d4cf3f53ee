#!/usr/bin/env python3
# Timing model comparison
import argparse
import sys
from pathlib import Path

from check_timing_model import (LIBRARIES, DESIGN, CheckError, Model, arc_kind, model_figures, natural, port_class,
                                read_figures)


def log(message):
    print(f"compare_timing_models: {message}", flush=True)


def compare_corner(corner, arguments):
    # Evaluate both models at the port slews and loads of one timer run
    name = f"{DESIGN}_{LIBRARIES[corner]}.lib"
    reference = Model(arguments.reference_dir / name)
    model = Model(arguments.model_dir / name)
    figures = read_figures(arguments.figures_dir / corner / "figures.txt")
    before = model_figures(reference, figures)
    after = model_figures(model, figures)
    order = lambda key: (natural(key[0]), key[1:])
    missing = sorted(set(before) ^ set(after), key=order)
    for port, clock, side, edge in missing:
        where = "the reference" if (port, clock, side, edge) not in before else "the model"
        print(f"{corner}: {port} {side} {edge} on {clock} is missing from {where}")
    groups = {}
    for key in sorted(set(before) & set(after), key=order):
        port, clock, side, edge = key
        kind = arc_kind(side)
        difference = after[key][0] - before[key][0]
        groups.setdefault((port_class(port), kind), []).append((difference, port, side, edge))
    print(f"{'Corner':6}  {'Ports':20}  {'Arc':8}  {'Arcs':>5}  {'Mean (ps)':>9}  {'Worst (ps)':>10}  Worst arc")
    for (group, kind), differences in sorted(groups.items()):
        worst = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        print(f"{corner:6}  {group:20}  {kind:8}  {len(differences):5d}  {mean * 1000:+9.2f}  "
              f"{worst[0] * 1000:+10.2f}  {worst[1]} {worst[2]} {worst[3]}")
    return len(missing)


def main():
    parser = argparse.ArgumentParser(description="Compare two releases' timing models arc by arc.")
    parser.add_argument("--reference-dir", type=Path, required=True, help="folder of the earlier release's models")
    parser.add_argument("--model-dir", type=Path, required=True, help="folder of the models to compare")
    parser.add_argument("--figures-dir", type=Path, required=True,
                        help="timer figures of the model check, whose port slews and loads both models are read at")
    parser.add_argument("--corners", nargs="+", default=list(LIBRARIES), choices=list(LIBRARIES))
    arguments = parser.parse_args()

    # Compare each corner and count arcs that only one model has
    missing = 0
    for corner in arguments.corners:
        log(f"{corner}: {arguments.model_dir} against {arguments.reference_dir}")
        try:
            missing += compare_corner(corner, arguments)
        except CheckError as error:
            print(f"FAIL {corner}: {error}")
            return 1
    if missing:
        print(f"FAIL {missing} arcs stand in one model only")
        return 1
    log("every arc of each model stands in the other; the table gives the model's change, later positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
