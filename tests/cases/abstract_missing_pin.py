# Abstract with a damaged pin
"""Copy the block's abstract without one of its pins, or without its antenna areas.

Everything else stays as written, so the view check must fail on that pin
alone. The copy is generated at build time and is never committed.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--antenna-only", action="store_true", help="drop only the pin's antenna statements")
    arguments = parser.parse_args()

    # Find the pin's block from PIN to its END
    with open(arguments.lef) as handle:
        text = handle.read()
    name = re.escape(arguments.pin)
    pattern = re.compile(rf"^[ \t]*PIN {name}\n.*?^[ \t]*END {name}\n", re.MULTILINE | re.DOTALL)
    blocks = pattern.findall(text)
    if len(blocks) != 1:
        sys.exit(f"abstract_missing_pin: {arguments.pin} is not one pin of {arguments.lef}")

    # Cut the whole block or its antenna lines
    if arguments.antenna_only:
        damaged = re.sub(r"^[ \t]*ANTENNA\w+ [^;]*;\n", "", blocks[0], flags=re.MULTILINE)
        if damaged == blocks[0]:
            sys.exit(f"abstract_missing_pin: {arguments.pin} has no antenna statements")
        what = f"the antenna areas of {arguments.pin}"
    else:
        damaged = ""
        what = arguments.pin
    text = text.replace(blocks[0], damaged)

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"abstract_missing_pin: wrote {arguments.out} without {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
