#!/usr/bin/env python3
# SDF with one misnamed instance
"""Copy an SDF file with one cell entry naming an instance that the netlist lacks.

The entry's escaped dots are written as the file's hierarchy divider, the way a
reader that takes them for steps down the hierarchy would see the name. The
wires to and from the instance keep its right name, so the read-back check must
fail on that cell entry alone. The copy is generated at build time and is never
committed.
"""

import argparse
import re
import sys

from sdf_text import find_instance, sdf_name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--instance", default="u_ring_node.segment[0]$_DFFE_PP0P_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.sdf) as handle:
        text = handle.read()

    # Take the divider from the header
    divider = re.search(r"\(DIVIDER\s+(\S)\s*\)", text[:2000])
    if divider is None:
        sys.exit(f"sdf_misnamed_instance: {arguments.sdf} states no divider")
    divider = divider.group(1)
    if "." not in arguments.instance:
        sys.exit(f"sdf_misnamed_instance: {arguments.instance} holds no dot to misread")

    # Rename the instance in its cell entry
    marker, _ = find_instance(text, arguments.instance, arguments.sdf, "sdf_misnamed_instance")
    wrong = divider.join(sdf_name(part) for part in arguments.instance.split("."))
    text = text.replace(marker, f"(INSTANCE {wrong})")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"sdf_misnamed_instance: wrote {arguments.out} with {arguments.instance} named {wrong}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
