#!/usr/bin/env python3
# Planted fill change far from every edit
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one fill shape moved at the die's far corner.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.def_path).read_text()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x_high, y_high = int(die.group(3)), int(die.group(4))

    # Add one Metal3 shape near the north-east corner, where the ECO edits nothing
    shape = f"    - LAYER Metal3 RECT ( {x_high - 30000} {y_high - 30000} ) ( {x_high - 28400} {y_high - 29000} ) ;\n"
    header = re.search(r"^FILLS (\d+) ;\n", text, re.M)
    if not header:
        sys.exit("fill_far_change: no FILLS section")
    count = int(header.group(1)) + 1
    text = text[:header.start()] + f"FILLS {count} ;\n" + shape + text[header.end():]
    Path(arguments.out).write_text(text)
    print(f"fill_far_change: wrote {arguments.out} with one planted Metal3 shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
