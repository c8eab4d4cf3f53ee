#!/usr/bin/env python3
# Design description of the patched copy
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Point a design description's RTL at the ECO's patched copy.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Point the RTL at the copy, and keep the bench, its data and the model
    design = json.loads(Path(arguments.design).read_text())
    prefix = arguments.prefix.rstrip("/")
    design["files"] = [f"{prefix}/{path}" for path in design["files"]]
    for path in design["files"]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: missing {path}")
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {arguments.out} with {len(design['files'])} files from {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
