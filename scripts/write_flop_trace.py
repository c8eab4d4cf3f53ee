#!/usr/bin/env python3
# Trace module for named flops
import argparse
import re
import sys

PINS = ("D", "SCE")


def main():
    parser = argparse.ArgumentParser(description="Write a module that prints each change of D and SCE at the "
                                                 "listed flops of the netlist bench.")
    parser.add_argument("--instances", required=True, help="file with one flop instance name a line")
    parser.add_argument("--scope", required=True, help="hierarchical path of the netlist's top instance")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the flop names
    with open(arguments.instances) as listing:
        names = [line.strip() for line in listing if line.strip()]
    if not names:
        sys.exit("write_flop_trace: no instance listed")
    for name in names:
        if not re.fullmatch(r"[\w.\[\]$]+", name):
            sys.exit(f"write_flop_trace: cannot trace an instance named '{name}'")

    # Write one block of processes a flop
    # The start value is printed at time 0, and each later change with its time.
    lines = ["// Trace of named flops, written by scripts/write_flop_trace.py", "`timescale 1ns/1ps", "",
             "module flop_trace;", ""]
    for index, name in enumerate(names):
        path = f"{arguments.scope}.\\{name} "
        lines.append(f"  // Trace {name}")
        for pin in PINS:
            counter = f"changes_{index}_{pin.lower()}"
            lines += [f"  int {counter} = 0;", "",
                      "  initial",
                      f'    $display("NETLIST trace {name} {pin} %b at %0.3f ns", {path}.{pin}, $realtime);', "",
                      f"  always @({path}.{pin}) begin",
                      f"    {counter}++;",
                      f'    $display("NETLIST trace {name} {pin} %b at %0.3f ns", {path}.{pin}, $realtime);',
                      "  end", ""]

    # Count the changes
    lines.append("  final begin")
    for index, name in enumerate(names):
        lines.append(f'    $display("NETLIST trace {name} changes %0d (D), %0d (SCE)", changes_{index}_d, '
                     f"changes_{index}_sce);")
    lines += [f'    $display("NETLIST traced flops {len(names)}");', "  end", "", "endmodule", ""]
    with open(arguments.out, "w") as module:
        module.write("\n".join(lines))
    print(f"write_flop_trace: {len(names)} flops traced in {arguments.out}")


if __name__ == "__main__":
    main()
