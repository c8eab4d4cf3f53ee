#!/usr/bin/env python3
# Design description of the patched copy
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the ECO's patched copy.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("--runs", default="eco/bench_runs.txt",
                        help="release bench runs with the plusargs to add to each, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Point the sources, bench, data and model at the copy
    design = json.loads(Path(arguments.design).read_text())
    prefix = arguments.prefix.rstrip("/")
    design["files"] = [f"{prefix}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
    design["bench"]["data"] = [f"{prefix}/{path}" for path in design["bench"]["data"]]
    design["model"] = f"{prefix}/{design['model']}"
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: missing {path}")

    # Add each line's plusargs to the release run that it begins with, and point every run at the copy's test cases
    runs = Path(arguments.runs)
    if not runs.is_file():
        sys.exit(f"eco_design: missing {runs}")
    plusargs = design["bench"]["plusargs"]
    lines = [line.strip() for line in runs.read_text().splitlines() if line.strip() and not line.startswith("#")]
    for line in lines:
        release = [run for run in plusargs if line.startswith(run + " ")]
        if not release:
            sys.exit(f"eco_design: no release run to extend with '{line}'")
        plusargs[plusargs.index(max(release, key=len))] = line
    design["bench"]["plusargs"] = [f"{run} +cases_dir={prefix}/tests/cases" for run in plusargs]
    print(f"eco_design: {len(lines)} of {len(plusargs)} bench runs extended")
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
