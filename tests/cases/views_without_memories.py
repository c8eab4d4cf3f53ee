#!/usr/bin/env python3
# Views without memories case
"""Copy the routed netlist and one corner's parasitics with every memory instance taken out.

The netlist loses the instances of the given masters, and the parasitics lose
every line that names one of their pins, so that the timer reads both without
a warning. The memory path groups then have no paths at all. The copies are
generated at build time and are never committed.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-dir", required=True, type=Path)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--masters", default=r"RM_IHPSG13_\w+")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Take the memory instances out of the netlist
    text = (arguments.views_dir / "rank_match.v").read_text()
    instance = re.compile(rf"^[ \t]*(?:{arguments.masters})[ \t]+\\?(\S+)[ \t]*\(.*?\);\n", re.M | re.S)
    names = set(instance.findall(text))
    if not names:
        sys.exit(f"views_without_memories: no instance of {arguments.masters} in {arguments.views_dir}/rank_match.v")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "rank_match.v").write_text(instance.sub("", text))
    print(f"views_without_memories: took {len(names)} memory instances out of the netlist")

    # Drop every parasitic line that names a memory pin
    spef = f"rank_match_{arguments.corner}.spef"
    numbers = set()
    dropped = 0
    with open(arguments.views_dir / spef) as source, open(arguments.out / spef, "w") as target:
        for line in source:
            entry = re.match(r"\*(\d+) (\S+)$", line)
            if entry and entry.group(2).replace("\\", "") in names:
                numbers.add(entry.group(1))
            if numbers.intersection(re.findall(r"\*(\d+):", line)):
                dropped += 1
                continue
            target.write(line)
    if len(numbers) != len(names):
        sys.exit(f"views_without_memories: {len(numbers)} of {len(names)} memory instances found in {spef}")
    print(f"views_without_memories: dropped {dropped} lines from {arguments.out / spef}")


if __name__ == "__main__":
    main()
