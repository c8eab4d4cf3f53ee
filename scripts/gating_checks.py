#!/usr/bin/env python3
# Clock gating checks
import argparse
import os
import re
import sys
import time
from pathlib import Path

from speed_grades import TableError, field, read_table
from timer_sessions import ReportError, add_view_arguments, end_report, time_corner, time_corners

SCRIPT = Path(__file__).resolve().parent / "gating_checks.tcl"
CHECKS = ["setup", "hold"]
NAMED = r"\{(.+?)\}"
PATTERNS = [
    ("grade", re.compile(r"grade (\d+) period (\d+\.\d+)$")),
    ("gates", re.compile(r"gates (\d+)$")),
    ("check", re.compile(rf"check {NAMED} (setup|hold) (-?\d+\.\d+) {NAMED}$")),
    ("no check", re.compile(rf"none {NAMED} (setup|hold) (\d+) other path ends$")),
    ("no pin", re.compile(rf"none {NAMED} pin GATE$")),
]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def log(message):
    sys.stdout.write(f"gating_checks: {message}\n")
    sys.stdout.flush()


def read_corner(corner, arguments, threads):
    figures, _ = time_corner(corner, arguments, threads, SCRIPT, "FUNCTIONAL_SDC", log)
    return read_figures(figures, corner)


def read_figures(path, corner):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"the timer wrote no figures to {path}")
    if not lines or lines[-1] != "end" or lines[0] != f"corner {corner}":
        raise ReportError(f"{path} is cut short or holds another corner")
    figures = {"grade": None, "period": None, "count": None, "gates": {}, "missing": []}
    for number, line in enumerate(lines[1:-1], 2):
        for kind, pattern in PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        fields = match.groups()
        if kind == "grade":
            figures["grade"], figures["period"] = fields[0], float(fields[1])
        elif kind == "gates":
            figures["count"] = int(fields[0])
        elif kind == "check":
            gate, check, slack, start = fields
            figures["gates"].setdefault(gate, {})[check] = (float(slack), start)
        elif kind == "no check":
            gate, check, others = fields
            figures["gates"].setdefault(gate, {})
            figures["missing"].append(f"no gating {check} check at {gate}/GATE, {others} other path ends there")
        else:
            figures["gates"].setdefault(fields[0], {})
            figures["missing"].append(f"{fields[0]} has no GATE pin")
    if figures["grade"] is None or figures["count"] is None:
        raise ReportError(f"{path} gives no grade or no gate count")
    return figures


def time_grade(grade, arguments):
    # Time both corners at one grade, each in a session of its own
    # The constraints take the grade from the environment, so the grades run
    # one after the other.
    os.environ["SPEED_GRADE"] = grade
    grade_arguments = argparse.Namespace(**vars(arguments))
    grade_arguments.work = arguments.work / grade
    log(f"grade {grade}: timing {' and '.join(arguments.corners)} in {grade_arguments.work}")
    return time_corners(grade_arguments, lambda corner, threads: read_corner(corner, grade_arguments, threads))


def check_grade(grade, period, results, corners):
    # Hold each corner's session to the grade and to the other corners' gates
    problems = []
    names = set()
    for corner in corners:
        figures = results[corner]
        if figures["grade"] != grade or abs(figures["period"] - period) > 1e-4:
            problems.append(f"{grade} {corner}: the session timed grade {figures['grade']} at "
                            f"{figures['period']:.3f} ns, not {period:.3f} ns")
        if figures["count"] == 0:
            problems.append(f"{grade} {corner}: no sg13g2_slgcp_1 clock gate in the netlist")
        if figures["count"] != len(figures["gates"]):
            problems.append(f"{grade} {corner}: {figures['count']} gates found, {len(figures['gates'])} reported")
        problems += [f"{grade} {corner}: {item}" for item in figures["missing"]]
        names |= set(figures["gates"])
    for corner in corners:
        for name in sorted(names - set(results[corner]["gates"])):
            problems.append(f"{grade} {corner}: {name} is not reported")
    return problems, names


def main():
    parser = argparse.ArgumentParser(
        description="Report the worst clock gating setup and hold slack at every clock gate's enable, in functional "
                    "mode, at each grade and corner.")
    add_view_arguments(parser, "constraints/rank_match.func.sdc", "build/timing_check/gating_checks")
    parser.add_argument("--grades", nargs="+", help="the grades to time, by default every grade of the table")
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc.resolve()
    try:
        table = read_table()
        grades = arguments.grades or list(table)
        periods = {grade: float(field(table, grade, "core_period")) for grade in grades}
    except (OSError, TableError) as error:
        print(f"FAIL {error}")
        return 1
    log(f"grades {' and '.join(grades)}, constraints {arguments.sdc}")

    # Time each grade in turn
    started = time.monotonic()
    results = {}
    for grade in grades:
        results[grade] = time_grade(grade, arguments)
        if results[grade] is None:
            return 1

    # Check that every gate was timed at every grade and corner
    problems = []
    names = set()
    for grade in grades:
        grade_problems, grade_names = check_grade(grade, periods[grade], results[grade], arguments.corners)
        problems += grade_problems
        names |= grade_names

    # Print each gate's worst checks
    corners = arguments.corners
    gate_width = max(len(name) for name in names | {"Gate"}) + 2
    header = (f"{'Gate':<{gate_width}}{'Grade':<7}{'Corner':<8}{'Setup (ns)':>11}{'Hold (ns)':>11}  "
              f"Start of the worst setup path")
    print()
    print(header)
    print("-" * len(header))
    for name in sorted(names, key=natural_key):
        for grade in grades:
            for corner in corners:
                checks = results[grade][corner]["gates"].get(name, {})
                cells = []
                for check in CHECKS:
                    if check in checks:
                        slack = checks[check][0]
                        cells.append(f"{slack:>11.3f}")
                        if slack < 0:
                            problems.append(f"{grade} {corner}: gating {check} slack {slack:.3f} ns at {name}/GATE "
                                            f"from {checks[check][1]}")
                    else:
                        cells.append(f"{'none':>11}")
                start = checks["setup"][1] if "setup" in checks else ""
                print(f"{name:<{gate_width}}{grade:<7}{corner:<8}{''.join(cells)}  {start}")
    print()

    # Print the worst of each grade and corner
    for grade in grades:
        for corner in corners:
            gates = results[grade][corner]["gates"]
            checked = sum(all(check in checks for check in CHECKS) for checks in gates.values())
            line = f"grade {grade} ({periods[grade]:.2f} ns), {corner}: {len(gates)} gates, {checked} with both checks"
            for check in CHECKS:
                timed = [(checks[check][0], name) for name, checks in gates.items() if check in checks]
                if timed:
                    slack, name = min(timed)
                    line += f", worst {check} {slack:.3f} ns at {name}"
                else:
                    line += f", no {check} check"
            print(line)
    print()
    print(f"Path reports: {arguments.work}/GRADE/CORNER/paths.rpt")
    print()

    passed = (f"gating checks: every clock gate's enable meets its gating setup and hold at grades "
              f"{' and '.join(grades)}, {' and '.join(corners)} corners")
    return end_report(problems, passed, started, log)


if __name__ == "__main__":
    sys.exit(main())
