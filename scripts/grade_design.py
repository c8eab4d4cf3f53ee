#!/usr/bin/env python3
# Design description of a speed grade
import argparse
import json
import sys
from pathlib import Path

from speed_grades import TableError, field, read_table


def grade_period(grades_file, grade):
    # Read the core period of the grade from the constraints' grade table
    try:
        return float(field(read_table(grades_file), grade, "core_period"))
    except (OSError, TableError, ValueError) as error:
        sys.exit(f"grade_design: no core period for grade {grade} in {grades_file}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Write the design description of one speed grade.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grades", default="constraints/grades.tcl")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out")
    parser.add_argument("--print-period", action="store_true", help="print the grade's core period and stop")
    parser.add_argument("--bench", help="replace the bench with this file, its top named after it")
    parser.add_argument("--plusargs", action="append", help="a run of the replacing bench, once for each run")
    arguments = parser.parse_args()
    if arguments.print_period:
        print(grade_period(arguments.grades, arguments.grade))
        return 0
    if not arguments.out:
        parser.error("--out is required")

    # Set the core clock of the grade, so that the bench runs at its period
    design = json.loads(Path(arguments.design).read_text())
    period = grade_period(arguments.grades, arguments.grade)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: the design has no single clock on port clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # Swap in another bench of the same top, for an analysis run
    if arguments.bench:
        if not Path(arguments.bench).is_file():
            sys.exit(f"grade_design: no bench {arguments.bench}")
        if not arguments.plusargs:
            sys.exit("grade_design: a replacing bench needs --plusargs")
        design["bench"]["top"] = Path(arguments.bench).stem
        design["bench"]["files"] = [arguments.bench]
        design["bench"]["plusargs"] = arguments.plusargs
    elif arguments.plusargs:
        parser.error("--plusargs needs --bench")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: grade {arguments.grade}, clk at {period} ns, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
