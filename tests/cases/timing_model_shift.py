#!/usr/bin/env python3
# Timing model with one shifted arc
import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    # Find the brace that closes the group opened at start
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"timing_model_shift: unclosed group at {start}")


def shift_values(group, shift):
    # Move every number of every values() table in the group
    def shifted(match):
        return "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                  lambda number: f"{float(number.group()) + shift:.5f}", match.group(1)) + ")"
    return re.subn(r"values\((.*?)\)", shifted, group, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with one arc of one pin shifted.")
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=0.3, help="ns")
    parser.add_argument("--out-dir", required=True, type=Path)
    arguments = parser.parse_args()

    # Find the pin and its arc
    text = arguments.model.read_text()
    pin = text.find(f'pin("{arguments.pin}")')
    if pin < 0:
        sys.exit(f"timing_model_shift: no pin {arguments.pin} in {arguments.model}")
    pin_end = block_end(text, pin)
    arc = None
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin:pin_end]):
        start = pin + timing.start()
        end = block_end(text, start)
        if re.search(rf"timing_type\s*:\s*{arguments.timing_type}\s*;", text[start:end]):
            arc = (start, end)
    if arc is None:
        sys.exit(f"timing_model_shift: {arguments.pin} has no {arguments.timing_type} arc")

    # Write the copy with the arc moved
    group, tables = shift_values(text[arc[0]:arc[1]], arguments.shift)
    arguments.out_dir.mkdir(parents=True, exist_ok=True)
    target = arguments.out_dir / arguments.model.name
    target.write_text(text[:arc[0]] + group + text[arc[1]:])
    print(f"timing_model_shift: wrote {target} with the {arguments.timing_type} arc of {arguments.pin} "
          f"moved by {arguments.shift:+.3f} ns in {tables} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
