#!/usr/bin/env python3
# Slow flop delay case
"""Copy an SDF file with the clock-to-output delay of one flop made far too long.

Every CLK to Q path of the chosen instance gets the given delay, so that its
output reaches the flops it feeds inside their setup window of the next clock
edge. The default is the low bit of the output stage's pixel count, which feeds
its own increment and toggles with every transferred pixel. The copy is
generated at build time and is never committed.
"""

import argparse
import re
import sys

from sdf_text import find_instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--instance", default="u_output_stage.pixel_count[0]$_DFFE_PP0P_")
    parser.add_argument("--delay-ns", type=float, default=7.2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.sdf).read()

    # Find the instance's cell entry
    _, start = find_instance(text, arguments.instance, arguments.sdf, "sdf_slow_flop")
    end = text.find("(TIMINGCHECK", start)
    next_cell = text.find("(CELL", start)
    if end < 0 or 0 <= next_cell < end:
        end = next_cell if next_cell >= 0 else len(text)

    # Lengthen its clock-to-output paths
    value = f"({arguments.delay_ns:.4f}::{arguments.delay_ns:.4f})"
    path = re.compile(r"\(IOPATH CLK Q \([^()]*\) \([^()]*\)\)")
    block, count = path.subn(f"(IOPATH CLK Q {value} {value})", text[start:end])
    if count == 0:
        sys.exit(f"sdf_slow_flop: {arguments.instance} has no CLK to Q path")
    with open(arguments.out, "w") as copy:
        copy.write(text[:start] + block + text[end:])
    print(f"sdf_slow_flop: {count} CLK to Q paths of {arguments.instance} set to {arguments.delay_ns} ns in {arguments.out}")


if __name__ == "__main__":
    main()
