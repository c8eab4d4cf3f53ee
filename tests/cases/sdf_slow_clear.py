#!/usr/bin/env python3
# Slow clear arc case
"""Write an SDF file that holds one register with a far too slow clear arc.

The file keeps the header of a hand-off SDF and the cell entry of the chosen
instance alone, with its RESET_B to Q delay set to the given value, so that a
timer that annotates it over its own delays sees one slow clear. With --whole
it is a full copy of the SDF with that one arc changed, for a simulation that
annotates every cell from it. The default is the register behind ring_out. The
file is generated at build time and is never committed.
"""

import argparse
import re
import sys

from sdf_text import find_instance

CELL = "\n (CELL\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--instance", default="u_ring_node.segment[0]$_DFFE_PP0P_")
    parser.add_argument("--delay-ns", type=float, default=2.5)
    parser.add_argument("--out", required=True)
    parser.add_argument("--whole", action="store_true")
    arguments = parser.parse_args()

    text = open(arguments.sdf).read()

    # Keep the header up to the first cell entry
    first = text.find(CELL)
    if first < 0:
        sys.exit(f"sdf_slow_clear: {arguments.sdf} holds no cell entry")
    header = text[:first + 1]

    # Check the hierarchy divider
    # The timer reads an escaped dot under the divider "." as a step down the
    # hierarchy, and the flat netlist's instance names hold dots, so the entry
    # would annotate nothing.
    if not re.search(r"\(DIVIDER\s+/\s*\)", header):
        sys.exit(f"sdf_slow_clear: {arguments.sdf} does not use / as its divider")

    # Cut out the instance's cell entry
    _, found = find_instance(text, arguments.instance, arguments.sdf, "sdf_slow_clear")
    start = text.rfind(CELL, 0, found) + 1
    end = text.find(CELL, found)
    entry = text[start:end + 1 if end >= 0 else text.rfind(")")]

    # Slow down its clear arc
    value = f"({arguments.delay_ns:.4f}::{arguments.delay_ns:.4f})"
    path = re.compile(r"\(IOPATH RESET_B Q \([^()]*\) \([^()]*\)\)")
    slow_entry, count = path.subn(f"(IOPATH RESET_B Q {value} {value})", entry)
    if count == 0:
        sys.exit(f"sdf_slow_clear: {arguments.instance} has no RESET_B to Q path")
    with open(arguments.out, "w") as copy:
        if arguments.whole:
            copy.write(text[:start] + slow_entry + text[start + len(entry):])
        else:
            copy.write(header + slow_entry.rstrip() + "\n)\n")
    print(f"sdf_slow_clear: the clear arc of {arguments.instance} set to {arguments.delay_ns} ns in {arguments.out}")


if __name__ == "__main__":
    main()
