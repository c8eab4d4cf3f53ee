#!/usr/bin/env python3
# Test-mode reset release timing
import argparse
import os
import re
import sys
import time
from pathlib import Path

from timer_sessions import ReportError, add_view_arguments, end_report, time_corner, time_corners

SCRIPT = Path(__file__).resolve().parent / "reset_release_timing.tcl"
RELEASES = ["rst_n to the count gate", "rst_n", "ring_rst_n"]


def log(message):
    sys.stdout.write(f"reset_release_timing: {message}\n")
    sys.stdout.flush()


def read_corner(corner, arguments, threads):
    figures, _ = time_corner(corner, arguments, threads, SCRIPT, "SHIFT_SDC", log)
    return read_figures(figures)


def read_figures(path):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"the timer wrote no figures to {path}")
    if not lines or lines[-1] != "end" or not lines[0].startswith("corner "):
        raise ReportError(f"{path} is cut short")
    figures = {"path": {}, "missing": []}
    for number, line in enumerate(lines[1:-1], 2):
        try:
            if line.startswith("path "):
                name, rest = re.match(r"path \{(.+?)\} (.*)", line).groups()
                check, slack, delay, start, end = rest.split()
                figures["path"][(name, check)] = (float(slack), float(delay), start, end)
            elif line.startswith("none "):
                figures["missing"].append(line[5:])
            else:
                raise ValueError
        except (ValueError, AttributeError):
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Report the setup and hold slack of the reset releases in test mode, as shift mode times them.")
    add_view_arguments(parser, "constraints/rank_match.shift.sdc", "build/timing_check/reset_release")
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc.resolve()
    log(f"grade {os.environ.get('SPEED_GRADE', 'unset')}, constraints {arguments.sdc}")

    # Time each corner in a session of its own
    started = time.monotonic()
    results = time_corners(arguments, lambda corner, threads: read_corner(corner, arguments, threads))
    if results is None:
        return 1

    # Print the worst path of each release
    problems = []
    corners = arguments.corners
    width = max([len(figure[3]) for corner in corners for figure in results[corner]["path"].values()] + [5]) + 2
    header = f"{'Release':<25}{'Check':<7}{'Corner':<8}{'Slack (ns)':>11}{'Delay (ns)':>12}  {'Start':<12}{'End':<{width}}"
    print()
    print(header)
    print("-" * len(header))
    for name in RELEASES:
        for check in ("setup", "hold"):
            for corner in corners:
                figure = results[corner]["path"].get((name, check))
                if figure is None:
                    problems.append(f"{corner}: no {check} path from {name}")
                    print(f"{name:<25}{check:<7}{corner:<8}{'none':>11}")
                    continue
                slack, delay, start, end = figure
                print(f"{name:<25}{check:<7}{corner:<8}{slack:>11.3f}{delay:>12.3f}  {start:<12}{end}")
                if slack < 0:
                    problems.append(f"{corner}: {check} slack {slack:.3f} ns from {name}, {start} to {end}")
    for corner in corners:
        problems += [f"{corner}: no {item}" for item in results[corner]["missing"] if not item.startswith("path ")]
    print()
    print(f"Path reports: {', '.join(str(arguments.work / corner / 'paths.rpt') for corner in corners)}")
    print()

    return end_report(problems, "reset release: every release meets setup and hold in shift mode", started, log)


if __name__ == "__main__":
    sys.exit(main())
