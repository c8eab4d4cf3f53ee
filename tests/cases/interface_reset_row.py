#!/usr/bin/env python3
# Extra reset delay row case
"""Copy the interface with one more row in its table of reset delays.

The row claims that a reset clears an output that it does not reach, so that the
reset delay report finds no timed path for it. The copy is generated at build
time and is never committed.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--reset", default="ring_rst_n")
    parser.add_argument("--output", default="pix_valid")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.interface).read().splitlines()

    # Find the table headed by the reset and output columns
    header = next((number for number, line in enumerate(lines)
                   if re.match(r"Reset +Output +Slow \(ns\) +Fast \(ns\) +Bound \(ns\)$", line)), None)
    if header is None or header + 2 >= len(lines):
        sys.exit(f"interface_reset_row: {arguments.interface} has no table of reset delays")
    border = lines[header + 1]
    closing = next((number for number in range(header + 2, len(lines)) if lines[number] == border), None)
    if closing is None:
        sys.exit(f"interface_reset_row: the table of reset delays in {arguments.interface} is not closed")

    # Add the row before the closing border
    columns = [found.start() for found in re.finditer(r"=+", border)]
    cells = [f"``{arguments.reset}``", f"``{arguments.output}``", "1.000", "1.000", "3"]
    row = ""
    for start, cell in zip(columns, cells):
        row = row.ljust(start) + cell
    lines.insert(closing, row)
    with open(arguments.out, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    print(f"interface_reset_row: added {arguments.reset} to {arguments.output} in {arguments.out}")


if __name__ == "__main__":
    main()
