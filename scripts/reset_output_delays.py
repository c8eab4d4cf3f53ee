#!/usr/bin/env python3
# Reset assertion delays to the outputs
import argparse
import os
import re
import sys
import time
from pathlib import Path

from timer_sessions import ReportError, add_view_arguments, end_report, time_corner, time_corners

SCRIPT = Path(__file__).resolve().parent / "reset_output_delays.tcl"
RESETS = ["rst_n", "ring_rst_n"]
TABLE_HEADER = ["Reset", "Output", "Slow (ns)", "Fast (ns)", "Bound (ns)"]
NAMED = r"\{(.+?)\}"
BIT = re.compile(r"(.+)\[(\d+)\]$")


def log(message):
    sys.stdout.write(f"reset_output_delays: {message}\n")
    sys.stdout.flush()


def read_corner(corner, arguments, threads):
    figures, _ = time_corner(corner, arguments, threads, SCRIPT, "FUNCTIONAL_SDC", log)
    return read_figures(figures, corner)


def read_figures(path, corner):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"the timer wrote no figures to {path}")
    if not lines or lines[-1] != "end" or lines[0] != f"corner {corner}":
        raise ReportError(f"{path} is cut short or holds another corner")
    figures = {"drivers": {}, "synchronizers": {reset: [] for reset in RESETS}, "trees": {}, "direct": [],
               "clears": {reset: [] for reset in RESETS}, "paths": {}, "missing": []}
    patterns = [
        ("output", re.compile(rf"output {NAMED} (?:{NAMED}|none)$")),
        ("tree", re.compile(rf"tree {NAMED} (\d+) (\d+)$")),
        ("synchronizers", re.compile(rf"synchronizer {NAMED} {NAMED}$")),
        ("direct", re.compile(rf"direct {NAMED} {NAMED} (\d+)$")),
        ("clears", re.compile(rf"clears {NAMED} {NAMED}$")),
        ("path", re.compile(rf"path {NAMED} {NAMED} (-?\d+\.\d+) (\S+) \{{(.*)\}}$")),
        ("no path", re.compile(rf"none path {NAMED} {NAMED}$")),
        ("missing", re.compile(r"none (.+)$")),
    ]
    for number, line in enumerate(lines[1:-1], 2):
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        fields = match.groups()
        if kind in ("synchronizers", "clears", "direct", "tree", "path", "no path") and fields[0] not in RESETS:
            raise ReportError(f"{path}:{number}: unknown reset in '{line}'")
        if kind == "output":
            figures["drivers"][fields[0]] = fields[1]
        elif kind == "tree":
            figures["trees"][fields[0]] = (int(fields[1]), int(fields[2]))
        elif kind in ("synchronizers", "clears"):
            figures[kind][fields[0]].append(fields[1])
        elif kind == "direct":
            figures["direct"].append((fields[0], fields[1], int(fields[2])))
        elif kind == "path":
            reset, port, delay, edge, registers = fields
            names = [braced or bare for braced, bare in re.findall(r"\{([^{}]+)\}|([^\s{}]+)", registers)]
            figures["paths"][(reset, port)] = (float(delay), edge, names)
        elif kind == "missing":
            figures["missing"].append(fields[0])
    return figures


def bits_of(outputs):
    # Group the output ports by bus, a single-bit port being its own bus
    buses = {}
    for name in outputs:
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    return buses


def label(base, bits, buses):
    # Name a group of bits as the interface's table does
    if bits == [None]:
        return base
    bits = sorted(bits)
    if bits == sorted(buses[base]):
        return base
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
    return " ".join(f"{base}[{bit}]" for bit in bits)


def expand(text, buses):
    # Turn a name of the interface's table into port names
    match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match or match.group(1) not in buses:
        return None
    base, high, low = match.groups()
    widths = buses[base]
    if high is None:
        return [base] if widths == [None] else [f"{base}[{bit}]" for bit in sorted(widths)]
    low = high if low is None else low
    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    if widths == [None] or any(bit not in widths for bit in bits):
        return None
    return [f"{base}[{bit}]" for bit in bits]


def read_interface(path):
    # Read the table of reset delays from the interface's section Resets
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"cannot read the interface {path}")
    try:
        start = next(number for number, line in enumerate(lines[:-1])
                     if line == "Resets" and re.fullmatch(r"-+", lines[number + 1]))
    except StopIteration:
        raise ReportError(f"{path} has no section Resets")
    end = next((number for number in range(start + 2, len(lines) - 1)
                if lines[number] and re.fullmatch(r"-+", lines[number + 1])), len(lines))
    section = lines[start:end]
    for number, line in enumerate(section):
        if not re.fullmatch(r"=+( +=+)*", line) or number + 2 >= len(section):
            continue
        columns = [(found.start(), found.end()) for found in re.finditer(r"=+", line)]
        cells = [section[number + 1][left:right + 1].strip() for left, right in columns]
        cells[-1] = section[number + 1][columns[-1][0]:].strip()
        if cells != TABLE_HEADER:
            continue
        rows = []
        border = 0
        for offset, row in enumerate(section[number + 1:], number + 1):
            if re.fullmatch(r"=+( +=+)*", row):
                border += 1
                if border == 2:
                    break
                continue
            if border == 0:
                continue
            fields = [row[left:right + 1].strip() for left, right in columns[:-1]]
            fields.append(row[columns[-1][0]:].strip())
            if not all(fields):
                raise ReportError(f"{path}:{start + offset + 1}: unparsed row '{row}'")
            rows.append((start + offset + 1, fields))
        else:
            raise ReportError(f"{path}: the table of reset delays has no closing border")
        return rows
    raise ReportError(f"{path}, section Resets, has no table headed {', '.join(TABLE_HEADER)}")


def parse_interface(path, buses):
    # Map each reset and output port to the interface's figures and bound
    stated = {}
    for number, (reset, output, slow, fast, bound) in read_interface(path):
        reset = reset.strip("`")
        ports = expand(output.strip("`"), buses)
        if reset not in RESETS or ports is None:
            raise ReportError(f"{path}:{number}: unknown reset or output in '{reset}', '{output}'")
        if bound == "none":
            limit = None
        elif re.fullmatch(r"\d+(\.\d+)?", bound):
            limit = float(bound)
        else:
            raise ReportError(f"{path}:{number}: unparsed bound '{bound}'")
        for port in ports:
            if (reset, port) in stated:
                raise ReportError(f"{path}:{number}: {port} is listed twice for {reset}")
            stated[(reset, port)] = limit
        stated[(reset, output.strip("`"), "figures")] = (slow, fast, number)
    return stated


def spread(values):
    # Write a group's figure as the interface's table does
    low = min(values)
    high = max(values)
    return f"{high:.3f}" if f"{low:.3f}" == f"{high:.3f}" else f"{low:.3f} to {high:.3f}"


def main():
    parser = argparse.ArgumentParser(
        description="Report each asynchronous reset's assertion delay to every output that it clears.")
    add_view_arguments(parser, "constraints/rank_match.func.sdc", "build/timing_check/reset_outputs")
    parser.add_argument("--interface", type=Path, default=Path("doc/interface.rst"))
    parser.add_argument("--extra-sdf", type=Path, help="SDF whose delays replace the computed ones")
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc.resolve()
    if arguments.extra_sdf:
        if not arguments.extra_sdf.is_file():
            print(f"FAIL missing {arguments.extra_sdf}")
            return 1
        os.environ["EXTRA_SDF"] = str(arguments.extra_sdf.resolve())
        log(f"annotating {arguments.extra_sdf} over the computed delays")
    log(f"grade {os.environ.get('SPEED_GRADE', 'unset')}, constraints {arguments.sdc}, interface {arguments.interface}")

    # Time each corner in a session of its own
    started = time.monotonic()
    results = time_corners(arguments, lambda corner, threads: read_corner(corner, arguments, threads))
    if results is None:
        return 1
    corners = arguments.corners
    problems = []
    for corner in corners:
        problems += [f"{corner}: no {item}" for item in results[corner]["missing"]]

    # Check that the corners read one netlist
    first = results[corners[0]]
    outputs = sorted(first["drivers"])
    buses = bits_of(outputs)
    for corner in corners[1:]:
        for key in ("drivers", "synchronizers", "trees", "clears"):
            if results[corner][key] != first[key]:
                problems.append(f"{corner}: the netlist's {key} differ from those at {corners[0]}")

    # Print each reset's tree and the outputs that it clears
    print()
    for reset in RESETS:
        synchronizers = first["synchronizers"][reset]
        count = first["trees"].get(reset, (0, 0))[1]
        cleared = first["clears"][reset]
        groups = bits_of(cleared)
        names = ", ".join(label(base, bits, buses) for base, bits in groups.items())
        print(f"{reset}: synchronizer {', '.join(synchronizers) or 'none'}; {count} registers cleared; "
              f"outputs {names or 'none'}")
        if not synchronizers:
            problems.append(f"{reset} reaches no synchronizer")
        if not cleared:
            problems.append(f"{reset} reaches no output")

    # An output on a tree must come straight from the synchronizer
    for reset, port, depth in first["direct"]:
        if depth == 0:
            problems.append(f"{reset} reaches {port} without passing a register")
        elif port not in first["clears"][reset]:
            problems.append(f"{reset} reaches {port} through logic after its synchronizer")

    # Check every path against the netlist's walk
    for corner in corners:
        figures = results[corner]
        for reset in RESETS:
            cleared = set(figures["clears"][reset])
            timed = {port for (name, port) in figures["paths"] if name == reset}
            for port in sorted(cleared - timed):
                problems.append(f"{corner}: no timed path from {reset} to {port}, which it clears")
            for port in sorted(timed - cleared):
                problems.append(f"{corner}: a timed path from {reset} to {port}, which the netlist's walk "
                                f"does not find cleared")
            for port in sorted(cleared & timed):
                _, edge, registers = figures["paths"][(reset, port)]
                driver = figures["drivers"][port]
                if edge != "v":
                    problems.append(f"{corner}: {port} rises when {reset} is asserted")
                if (not registers or registers[0] not in figures["synchronizers"][reset]
                        or registers[-1] != driver):
                    problems.append(f"{corner}: the path from {reset} to {port} does not pass the synchronizer's "
                                    f"and {driver}'s clears ({', '.join(registers) or 'none'})")

    # Compare with the interface's table
    try:
        stated = parse_interface(arguments.interface, buses)
    except ReportError as error:
        problems.append(str(error))
        stated = {}
    for reset in RESETS if stated else []:
        listed = {key[1] for key in stated if len(key) == 2 and key[0] == reset}
        cleared = set(first["clears"][reset])
        for port in sorted(cleared - listed):
            problems.append(f"the interface gives no delay from {reset} to {port}, which it clears")
        for corner in corners:
            timed = {port for (name, port) in results[corner]["paths"] if name == reset}
            for port in sorted(listed - timed):
                problems.append(f"{corner}: the interface gives a delay from {reset} to {port}, "
                                f"which has no timed path")

    # Hold every bit to the interface's bound
    for corner in corners:
        for (reset, port), (delay, _, _) in sorted(results[corner]["paths"].items()):
            limit = stated.get((reset, port))
            if limit is not None and delay > limit:
                problems.append(f"{corner}: {reset} clears {port} {delay:.3f} ns after its assertion, "
                                f"over the interface's bound of {limit:g} ns")

    # Print each group's figures beside the interface's
    header = (f"{'Reset':<12}{'Output':<16}{'Corner':<8}{'Min (ns)':>9}{'Max (ns)':>10}  {'Worst bit':<16}"
              f"{'Bound (ns)':>10}  Interface")
    print()
    print(header)
    print("-" * len(header))
    table = []
    for reset in RESETS:
        groups = {label(base, bits, buses): (base, bits) for base, bits in bits_of(first["clears"][reset]).items()}
        for name in sorted(groups, key=lambda name: stated.get((reset, name, "figures"), (0, 0, 1e9))[2]):
            base, bits = groups[name]
            ports = [base if bit is None else f"{base}[{bit}]" for bit in sorted(bits)]
            limits = {"unlisted" if (reset, port) not in stated else stated[(reset, port)] for port in ports}
            limit = limits.pop() if len(limits) == 1 else "mixed"
            bound = "none" if limit is None else f"{limit:g}" if isinstance(limit, float) else limit
            written = stated.get((reset, name, "figures"))
            measured = {}
            for corner in corners:
                delays = {port: results[corner]["paths"][(reset, port)][0] for port in ports
                          if (reset, port) in results[corner]["paths"]}
                if not delays:
                    print(f"{reset:<12}{name:<16}{corner:<8}{'none':>9}")
                    continue
                worst = max(delays, key=delays.get)
                measured[corner] = spread(delays.values())
                column = {"slow": 0, "fast": 1}.get(corner)
                if written is None or column is None:
                    note = "not listed" if written is None else ""
                elif written[column] == measured[corner]:
                    note = "same"
                else:
                    note = f"states {written[column]}"
                print(f"{reset:<12}{name:<16}{corner:<8}{min(delays.values()):>9.3f}{delays[worst]:>10.3f}  "
                      f"{worst:<16}{bound:>10}  {note}")
            table.append((reset, name, measured, bound))

    # Write the table's rows as the interface holds them
    widths = [14, 20, 18, 18, 10]
    border = " ".join("=" * width for width in widths)
    rows = [border, " ".join(f"{cell:<{width}}" for cell, width in zip(TABLE_HEADER, widths)).rstrip(), border]
    for reset, name, measured, bound in table:
        cells = [f"``{reset}``", f"``{name}``", measured.get("slow", "?"), measured.get("fast", "?"), bound]
        rows.append(" ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
    rows.append(border)
    arguments.work.mkdir(parents=True, exist_ok=True)
    (arguments.work / "interface_table.rst").write_text("\n".join(rows) + "\n")
    print()
    print(f"Table rows for the interface: {arguments.work / 'interface_table.rst'}")
    print(f"Path reports: {', '.join(str(arguments.work / corner / 'paths.rpt') for corner in corners)}")
    print()

    return end_report(problems, "reset output delays: every output that a reset clears is timed and within the interface's bound", started, log)


if __name__ == "__main__":
    sys.exit(main())
