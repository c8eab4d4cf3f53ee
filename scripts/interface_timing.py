#!/usr/bin/env python3
# Interface timing report
import argparse
import re
import sys
import time
from pathlib import Path

from timer_sessions import ReportError, add_view_arguments, time_corner, time_corners

SCRIPT = Path(__file__).resolve().parent / "interface_timing.tcl"
INTERFACES = ["column inputs", "col_ready", "pixel outputs", "pix_ready", "ring inputs", "ring_out"]
CLOCKS = ["clk", "ring_clk"]
PATH_GROUPS = ["register to register", "input to register", "register to output", "register to memory",
               "memory to register"]
STAGE = re.compile(r"\s*(-?\d+\.\d+)\s+-?\d+\.\d+ [\^v] ")
LARGEST_STAGES = 3


def log(message):
    sys.stdout.write(f"interface_timing: {message}\n")
    sys.stdout.flush()


def read_corner(corner, arguments, threads):
    excerpts = arguments.work / f"paths_{corner}.txt"
    excerpts.unlink(missing_ok=True)
    figures, reports = time_corner(corner, arguments, threads, SCRIPT, "FUNCTIONAL_SDC", log)
    results = read_figures(figures)
    write_excerpts(corner, results["path"], read_reports(reports), excerpts)
    return results


def read_figures(path):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"the timer wrote no figures to {path}")
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    figures = {"slack": {}, "latency": {}, "lead": {}, "path": {}, "missing": []}
    for number, line in enumerate(lines[1:-1], 2):
        try:
            if line.startswith("slack "):
                name, rest = re.match(r"slack \{(.+?)\} (.*)", line).groups()
                check, slack, start, end = rest.split()
                figures["slack"][(name, check)] = (float(slack), start, end)
            elif line.startswith("latency "):
                fields = line.split()
                values = [float(value) for value in fields[3:]]
                figures["latency"][fields[1]] = dict(zip(
                    ["flops", "min", "max", "mean", "skew", "early", "late", "budget mean"], [int(fields[2])] + values))
            elif line.startswith("lead "):
                _, memory, pin, flops, clock_pin, flop_mean, lead = line.split()
                figures["lead"][(memory, pin)] = (int(flops), float(clock_pin), float(flop_mean), float(lead))
            elif line.startswith("derate "):
                _, source, spread = line.split()
                figures["derate"] = (source, float(spread))
            elif line.startswith("path "):
                name, rest = re.match(r"path \{(.+?)\} (.*)", line).groups()
                check, slack, start, end = rest.split()
                figures["path"][(name, check)] = (float(slack), start, end)
            elif line.startswith("none "):
                figures["missing"].append(line[5:])
            else:
                raise ValueError
        except (ValueError, AttributeError):
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    return figures


def read_reports(path):
    reports = {}
    key = None
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"the timer wrote no path reports to {path}")
    for line in lines:
        heading = re.match(r"report \{(.+?)\} (setup|hold)$", line)
        if heading:
            key = heading.groups()
            reports[key] = []
        elif key is not None:
            reports[key].append(line)
    return reports


def excerpt(lines):
    # Cut a full path report down to its ends and largest stages
    table = next(number for number, line in enumerate(lines) if line.split() == ["Delay", "Time", "Description"])
    arrival = next(number for number, line in enumerate(lines) if line.endswith("data arrival time"))
    required = next(number for number, line in enumerate(lines) if line.endswith("data required time"))
    slack = next(line for line in lines if re.search(r"slack \((MET|VIOLATED)\)$", line))
    header = [line for line in lines[:table] if line.strip() and not line.startswith("Path Type")]

    launch = lines[table + 2:arrival]
    stages = [number for number, line in enumerate(launch) if STAGE.match(line)]
    middle = stages[2:-1]
    kept = set(range(stages[1] + 1)) | {stages[-1]} | set(sorted(
        middle, key=lambda number: float(STAGE.match(launch[number]).group(1)), reverse=True)[:LARGEST_STAGES])
    data = []
    skipped = []
    for number, line in enumerate(launch):
        if number in kept:
            if skipped:
                delay = sum(float(STAGE.match(launch[stage]).group(1)) for stage in skipped)
                data.append(f"{'':16}... {len(skipped)} stages, {delay:.2f} ns")
                skipped = []
            data.append(line)
        elif number in stages:
            skipped.append(number)

    capture = [line for line in lines[arrival + 1:required] if line.strip()]
    if len(capture) > 3:
        capture = [capture[0]] + capture[-2:]
    return header + lines[table:table + 2] + data + [lines[arrival]] + capture + [lines[required], slack]


def write_excerpts(corner, paths, reports, target):
    text = []
    for name in PATH_GROUPS:
        for check in ("setup", "hold"):
            if (name, check) not in paths:
                continue
            slack, start, end = paths[(name, check)]
            lines = reports.get((name, check))
            try:
                cut = excerpt(lines)
            except (TypeError, StopIteration, AttributeError, IndexError):
                raise ReportError(f"{corner}: no readable {check} path report for {name}")
            text += [f"{name}, {check} at {corner}: slack {slack:.3f} ns", ""] + cut + ["", ""]
    target.write_text("\n".join(text))
    log(f"{corner}: wrote {target}")


def main():
    parser = argparse.ArgumentParser(
        description="Report each interface's worst slack, the clock latencies, the memories' clock leads "
                    "and the worst path of each path group.")
    add_view_arguments(parser, "constraints/rank_match.func.sdc", "build/timing_check/interface")
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc.resolve()

    # Time each corner in a session of its own
    started = time.monotonic()
    results = time_corners(arguments, lambda corner, threads: read_corner(corner, arguments, threads))
    if results is None:
        return 1
    corners = arguments.corners
    problems = []

    # Print the slack of each interface
    for corner in corners:
        source, spread = results[corner].get("derate", ("none", 0.0))
        if source == "none":
            problems.append(f"{corner}: no derate figure")
        text = "from the constraints" if source == "constraints" else "added here, the constraints set none"
        print(f"{corner}: 5% early and late derates {text}, late over early clock arrival {spread:.3f}")
        problems += [f"{corner}: no figure for {item}" for item in results[corner]["missing"]]
    print()
    header = f"{'Interface':<16}" + "".join(f"{corner + ' ' + check + ' (ns)':>18}" for corner in corners
                                           for check in ("setup", "hold"))
    print(header)
    print("-" * len(header))
    for name in INTERFACES:
        row = f"{name:<16}"
        for corner in corners:
            for check in ("setup", "hold"):
                figure = results[corner]["slack"].get((name, check))
                if figure is None:
                    problems.append(f"{corner}: no {check} slack for {name}")
                    row += f"{'none':>18}"
                else:
                    row += f"{figure[0]:>18.3f}"
        print(row)
    print()
    for corner in corners:
        for name in INTERFACES:
            for check in ("setup", "hold"):
                figure = results[corner]["slack"].get((name, check))
                if figure is not None:
                    print(f"{corner} {name} {check}: {figure[1]} to {figure[2]}")
    print()

    # Print the clock latency and skew at the flops
    header = f"{'Clock':<10}{'Corner':<8}{'Flops':>7}{'Min (ns)':>10}{'Max (ns)':>10}{'Mean (ns)':>11}" \
             f"{'Skew (ns)':>11}{'Early min':>11}{'Late max':>10}"
    print(header)
    print("-" * len(header))
    for clock in CLOCKS:
        for corner in corners:
            figure = results[corner]["latency"].get(clock)
            if figure is None:
                problems.append(f"{corner}: no latency for {clock}")
                continue
            if abs(figure["mean"] - figure["budget mean"]) > 0.0005:
                problems.append(f"{corner}: mean arrival of {clock} {figure['mean']:.4f} ns, "
                                f"the port budgets' {figure['budget mean']:.4f} ns")
            print(f"{clock:<10}{corner:<8}{figure['flops']:>7}{figure['min']:>10.3f}{figure['max']:>10.3f}"
                  f"{figure['mean']:>11.3f}{figure['skew']:>11.3f}{figure['early']:>11.3f}{figure['late']:>10.3f}")
    print()

    # Print each memory's clock lead
    memories = sorted({key for corner in corners for key in results[corner]["lead"]})
    if not memories:
        problems.append("no memory clock pin found")
    header = f"{'Memory':<54}{'Pin':<7}{'Flops':>6}" + "".join(
        f"{corner + ' clock':>12}{corner + ' flops':>12}{corner + ' lead':>11}" for corner in corners)
    print(header)
    print("-" * len(header))
    for memory, pin in memories:
        row = f"{memory:<54}{pin:<7}"
        flops = {results[corner]['lead'].get((memory, pin), (0,))[0] for corner in corners}
        row += f"{'/'.join(str(count) for count in sorted(flops)):>6}"
        for corner in corners:
            figure = results[corner]["lead"].get((memory, pin))
            if figure is None:
                problems.append(f"{corner}: no lead for {memory} {pin}")
                row += f"{'none':>35}"
                continue
            row += f"{figure[1]:>12.3f}{figure[2]:>12.3f}{figure[3]:>11.3f}"
        print(row)
    print()

    # Print the worst path of each path group
    width = max([len(figure[1]) for corner in corners for figure in results[corner]["path"].values()] + [5]) + 2
    header = f"{'Group':<22}{'Check':<7}{'Corner':<8}{'Slack (ns)':>11}  {'Start':<{width}}End"
    print(header)
    print("-" * len(header))
    for name in PATH_GROUPS:
        for check in ("setup", "hold"):
            for corner in corners:
                figure = results[corner]["path"].get((name, check))
                if figure is None:
                    problems.append(f"{corner}: no {check} path for {name}")
                    print(f"{name:<22}{check:<7}{corner:<8}{'none':>11}")
                    continue
                print(f"{name:<22}{check:<7}{corner:<8}{figure[0]:>11.3f}  {figure[1]:<{width}}{figure[2]}")
    print()
    print(f"Path excerpts: {', '.join(str(arguments.work / f'paths_{corner}.txt') for corner in corners)}")
    print()

    for problem in problems:
        print(f"FAIL {problem}")
    log(f"finished in {time.monotonic() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
