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
RELEASES = ["rst_n to the clock gates", "rst_n", "ring_rst_n"]
CLOCKS = ["clk", "ring_clk"]

# A test-mode release comes no earlier than this after the clock edge at the pin
# (Interface of the rank-order gray-level matching unit, section Resets).
WINDOW_START_NS = 1.5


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
    figures = {"path": {}, "arrival": {}, "missing": []}
    for number, line in enumerate(lines[1:-1], 2):
        try:
            if line.startswith("path "):
                name, rest = re.match(r"path \{(.+?)\} (.*)", line).groups()
                check, slack, delay, start, end = rest.split()
                figures["path"][(name, check)] = (float(slack), float(delay), start, end)
            elif line.startswith("arrival "):
                _, clock, mean, early, late, pin = line.split()
                figures["arrival"][clock] = (float(mean), float(early), float(late), pin)
            elif line.startswith("none "):
                figures["missing"].append(line[5:])
            else:
                raise ValueError
        except (ValueError, AttributeError):
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Report the setup and hold slack of the reset releases in test mode, as shift mode times them, "
                    "and the clock arrivals that they count from.")
    add_view_arguments(parser, "constraints/rank_match.shift.sdc", "build/timing_check/reset_release")
    parser.add_argument("--window-start-ns", type=float, default=WINDOW_START_NS,
                        help="the earliest release after the clock edge at the pin")
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc.resolve()
    log(f"grade {os.environ.get('SPEED_GRADE', 'unset')}, constraints {arguments.sdc}, "
        f"window from {arguments.window_start_ns:.3f} ns after the clock edge at the pin")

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
        problems += [f"{corner}: no {item}" for item in results[corner]["missing"]
                     if not item.startswith(("path ", "arrival "))]
    print()

    # Hold each clock's mean arrival at the port registers to the window's early end
    # The constraints count a release from that arrival, so a release at the
    # window's early end is timed only where no arrival comes later.
    start = arguments.window_start_ns
    width = max([len(figure[3]) for corner in corners for figure in results[corner]["arrival"].values()] + [8]) + 2
    header = (f"{'Clock':<10}{'Corner':<8}{'Mean (ns)':>10}{'Early (ns)':>12}{'Late (ns)':>11}  "
              f"{'Reference register':<{width}}")
    print(header)
    print("-" * len(header))
    for clock in CLOCKS:
        for corner in corners:
            figure = results[corner]["arrival"].get(clock)
            if figure is None:
                reason = next((item for item in results[corner]["missing"] if item.startswith(f"arrival {clock}")),
                              f"arrival {clock}")
                problems.append(f"{corner}: no mean clock {reason}")
                print(f"{clock:<10}{corner:<8}{'none':>10}")
                continue
            mean, early, late, pin = figure
            print(f"{clock:<10}{corner:<8}{mean:>10.3f}{early:>12.3f}{late:>11.3f}  {pin}")
            if mean > start:
                problems.append(f"{corner}: {clock} mean arrival at the port registers {mean:.3f} ns, later than "
                                f"the window's early end of {start:.3f} ns")
            if max(early, late) > start:
                problems.append(f"{corner}: {clock} arrival at the reference register {pin} {max(early, late):.3f} ns, "
                                f"later than the window's early end of {start:.3f} ns")
    print()
    print(f"Path reports: {', '.join(str(arguments.work / corner / 'paths.rpt') for corner in corners)}")
    print()

    passed = (f"reset release: every release meets setup and hold in shift mode, and both clocks reach their "
              f"port registers within {start:.3f} ns of the edge at the pin")
    return end_report(problems, passed, started, log)


if __name__ == "__main__":
    sys.exit(main())
