#!/usr/bin/env python3
# Raised removal limit case
"""Copy an SDF file with the removal limit of one flop's reset raised.

The REMOVAL check of RESET_B against CLK of the chosen instance gets the given
limit, which must lie above the one it replaces. The copy is generated at build
time and is never committed.
"""

import argparse
import re
import sys

from sdf_text import find_instance

REMOVAL = re.compile(r"\(REMOVAL \(posedge RESET_B\) \(posedge CLK\) \(([-\d.]*)::([-\d.]*)\)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--instance", default="u_test_counters.g_block[13].counts[10]$_DFF_PP1_")
    parser.add_argument("--removal-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.sdf) as handle:
        text = handle.read()

    # Find the instance's cell entry
    _, start = find_instance(text, arguments.instance, arguments.sdf, "sdf_fast_removal")
    end = text.find("(CELL", start)
    if end < 0:
        end = len(text)
    entry = text[start:end]

    # Check the limit it replaces
    checks = REMOVAL.findall(entry)
    if len(checks) != 1:
        sys.exit(f"sdf_fast_removal: {arguments.instance} has {len(checks)} removal checks of RESET_B, not one")
    old = max(float(value) for value in checks[0])
    if arguments.removal_ns <= old:
        sys.exit(f"sdf_fast_removal: {arguments.removal_ns} ns does not raise the removal limit of "
                 f"{arguments.instance}, {old} ns")

    # Raise it
    value = f"({arguments.removal_ns:.4f}::{arguments.removal_ns:.4f})"
    entry = REMOVAL.sub(f"(REMOVAL (posedge RESET_B) (posedge CLK) {value})", entry)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + entry + text[end:])
    print(f"sdf_fast_removal: the removal limit of {arguments.instance} raised from {old} ns to "
          f"{arguments.removal_ns} ns in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
