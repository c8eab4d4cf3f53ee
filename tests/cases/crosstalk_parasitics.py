#!/usr/bin/env python3
# Faulty copies of the sign-off's parasitics
import argparse
import shutil
import sys
from pathlib import Path

LIBRARIES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def log(message):
    sys.stdout.write(f"crosstalk_parasitics: {message}\n")
    sys.stdout.flush()


def corner_value(text):
    corner, _, value = text.partition(":")
    if corner not in LIBRARIES or not value:
        raise argparse.ArgumentTypeError(f"expected slow:VALUE or fast:VALUE, not {text}")
    return corner, value


def net_index(lines, name):
    # Find the net's index in the name map
    for line in lines:
        if line.startswith("*D_NET "):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == name:
            return fields[0]
    raise SystemExit(f"crosstalk_parasitics: no net {name} in the name map")


def net_span(lines, index):
    # Find the lines of a net's section, from *D_NET to its *END
    start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index]), None)
    if start is None:
        raise SystemExit(f"crosstalk_parasitics: no section for net {index}")
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("*END"))
    return start, end


def cut(lines, fraction):
    # Keep the nets up to the given share of the file, each whole
    sections = [number for number, line in enumerate(lines) if line.startswith("*D_NET ")]
    keep = sections[int(len(sections) * float(fraction))]
    log(f"cut before net {len(sections) * float(fraction):.0f} of {len(sections)}")
    return lines[:keep]


def drop_net(lines, name):
    start, end = net_span(lines, net_index(lines, name))
    log(f"took out the section of net {name}, lines {start + 1} to {end + 1}")
    return lines[:start] + lines[end + 1:]


def plant(lines, text):
    # Add a grounded capacitance to the net's first node, and to its total
    name, _, picofarads = text.rpartition(":")
    index = net_index(lines, name)
    start, end = net_span(lines, index)
    fields = lines[start].split()
    lines[start] = f"*D_NET {index} {float(fields[2]) + float(picofarads):g}\n"
    capacitances = next(number for number in range(start, end) if lines[number].startswith("*CAP"))
    resistances = next(number for number in range(capacitances, end + 1) if lines[number].startswith(("*RES", "*END")))
    node = lines[capacitances + 1].split()[1]
    last = max(int(lines[number].split()[0]) for number in range(capacitances + 1, resistances)
               if lines[number].strip())
    log(f"planted {picofarads} in file units on node {node} of net {name}")
    return lines[:resistances] + [f"{last + 1} {node} {picofarads}\n"] + lines[resistances:]


def garble(lines, name):
    # Put a word where the net's first capacitance stands, which no reader takes
    start, end = net_span(lines, net_index(lines, name))
    capacitances = next(number for number in range(start, end) if lines[number].startswith("*CAP"))
    fields = lines[capacitances + 1].split()
    lines[capacitances + 1] = f"{fields[0]} {fields[1]} garbled\n"
    log(f"garbled line {capacitances + 2}, the first capacitance of net {name}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Copy the sign-off's parasitics folder with one or more planted faults.")
    parser.add_argument("--source", type=Path, required=True, help="the sign-off's --out folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--leave-out", choices=sorted(LIBRARIES), action="append", default=[])
    parser.add_argument("--cut", type=corner_value, action="append", default=[], help="CORNER:FRACTION")
    parser.add_argument("--drop-net", type=corner_value, action="append", default=[], help="CORNER:NET")
    parser.add_argument("--plant", type=corner_value, action="append", default=[], help="CORNER:NET:PF")
    parser.add_argument("--garble", type=corner_value, action="append", default=[], help="CORNER:NET")
    arguments = parser.parse_args()

    # Copy the report, then each corner's file with its faults
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "parasitics").mkdir(exist_ok=True)
    shutil.copy(arguments.source / "report.json", arguments.out / "report.json")
    for corner, library in LIBRARIES.items():
        target = arguments.out / "parasitics" / f"{library}.spef"
        if corner in arguments.leave_out:
            log(f"left out the {corner} file")
            continue
        lines = (arguments.source / "parasitics" / f"{library}.spef").read_text().splitlines(keepends=True)
        for fault, change in ((arguments.drop_net, drop_net), (arguments.plant, plant), (arguments.garble, garble),
                              (arguments.cut, cut)):
            for fault_corner, value in fault:
                if fault_corner == corner:
                    lines = change(lines, value)
        target.write_text("".join(lines))
        log(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
