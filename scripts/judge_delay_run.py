#!/usr/bin/env python3
# Verdict of one netlist run with delays
"""Judge one run of the netlist bench with annotated delays.

Exit code 0 is a pass, 1 a failure and 2 a run that could not be judged. With
--trace-request, exit code 3 asks for a second run that traces the flops that
the request file lists.
"""

import argparse
import re
import sys
from collections import Counter

CLOCK_PORTS = {"clk": "rst_n", "ring_clk": "ring_rst_n"}
CLOCK_PINS = ["CLK", "A_CLK", "B_CLK"]
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PATH_INPUTS = {"sg13g2_buf": "A", "sg13g2_inv": "A", "sg13g2_slgcp": "CLK", "sg13g2_lgcp": "CLK"}
RESET_PINS = ["RESET_B", "SET_B"]
SCAN_PINS = {"SCD", "SCE"}
SYNCHRONIZER_DATA = re.compile(r"(^|\.)u_\w+_sync\.first_stage\$")
SYNCHRONIZER_RESET = re.compile(r"(^|\.)u_(core|ring)_reset\.release_stages\[[01]\]\$")
HOLDING_BIT = re.compile(r"^u_control_crossing\.(status_hold|config_hold)\[\d+\]")
HOLDING_REGISTERS = ("status_hold", "config_hold")
LISTED_FAULTS = 10
SAMPLE_CHECKS = ("setup", "hold")
SAMPLED_PINS = ("D", "SCE")
NEEDS_TRACE = 3


class JudgeError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise JudgeError(f"cannot read {path}: {error.strerror}")


# Map every clocked element to its clock port and to the reset ports that clear it
# It also tells, for an element without reset, whether another clock domain or an
# output port reads it through logic.
def clock_domains(netlist_path):
    try:
        text = open(netlist_path).read()
    except OSError as error:
        raise JudgeError(f"cannot read {netlist_path}: {error.strerror}")
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    cells = {}
    pins = {}
    drivers = {}
    loads = {}
    output_ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.MULTILINE):
        if not match.group(1).startswith("scan_out"):
            output_ports.add(match.group(1))
    for match in instance_pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        connections = dict(pin_pattern.findall(body))
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise JudgeError(f"no instances in {netlist_path}")

    def trace(net):
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            cell = cells[driver]
            inputs = [pin for prefix, pin in CLOCK_PATH_INPUTS.items() if cell.startswith(prefix)]
            if not inputs or inputs[0] not in pins[driver]:
                return None
            net = pins[driver][inputs[0]]
        return None

    # Find the reset ports behind a net
    # A flop on the way passes on its own reset pin's ports, since its reset
    # drives its output at once, and logic passes on those of every input.
    # A reset pin tied high gives none.
    resets_of_net = {}

    def resets(net, depth=0):
        if net in resets_of_net:
            return resets_of_net[net]
        if net in CLOCK_PORTS.values():
            return {net}
        found = set()
        driver = drivers.get(net)
        if driver is not None and depth < 64:
            resets_of_net[net] = found
            connections = pins[driver]
            if any(pin in connections for pin in CLOCK_PINS):
                inputs = [connections[pin] for pin in RESET_PINS if pin in connections]
            else:
                inputs = [value for pin, value in connections.items() if pin not in OUTPUT_PINS]
            for value in inputs:
                found |= resets(value, depth + 1)
        resets_of_net[net] = found
        return found

    domains = {}
    cleared = {}
    for name, connections in pins.items():
        roots = {trace(connections[pin]) for pin in CLOCK_PINS if pin in connections}
        if roots:
            domains[name] = roots.pop() if len(roots) == 1 else None
            cleared[name] = set()
            for pin in RESET_PINS:
                if pin in connections:
                    cleared[name] |= resets(connections[pin])

    # Follow an element's outputs through logic to the next clocked elements
    # Scan inputs are left out, since the functional mode holds them off.
    # An output port counts as a reader that no reset holds.
    def readers_across(name):
        own = domains.get(name)
        seen = set()
        readers = set()
        nets = [net for pin, net in pins[name].items() if pin in OUTPUT_PINS]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.sub(r"\[\d+\]$", "", net) in output_ports:
                readers.add(None)
            for cell, pin in loads.get(net, []):
                if cell in domains:
                    if pin not in SCAN_PINS and domains[cell] != own:
                        readers.add(cell)
                    continue
                nets += [value for output, value in pins[cell].items() if output in OUTPUT_PINS]
        return readers

    def read_across(name, held):
        return any(reader is None or not cleared[reader] & held for reader in readers_across(name))

    return domains, cleared, read_across, pins


# Read the setup and hold limits of the named instances from the SDF
# Each instance gets a list of (check, edge, pin, values in ps), one per entry,
# with every value of the entry's triple, and the longest wire delay into its
# D or SCE. An entry at D, SCE or SCD in any other form cannot be read.
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"


def sdf_limits(sdf_path, names):
    try:
        text = open(sdf_path).read()
    except OSError as error:
        raise JudgeError(f"cannot read {sdf_path}: {error.strerror}")

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    def values_of(triple, where):
        values = [value for value in triple.split(":") if value]
        if not values or not all(re.fullmatch(NUMBER, value) for value in values):
            raise JudgeError(f"unreadable value ({triple}) {where} in {sdf_path}")
        return [round(float(value) * 1000) for value in values]

    entry_pattern = re.compile(r"\((SETUP|HOLD)\s+\((posedge|negedge)\s+(\w+)\)\s+\(posedge\s+CLK\)\s+\(([^()]*)\)\)")
    limits = {}
    for block in text.split("(CELL")[1:]:
        instance = re.search(r"\(INSTANCE\s+(\S+?)\)", block)
        if instance is None or unescape(instance.group(1)) not in names:
            continue
        name = unescape(instance.group(1))
        entries = limits.setdefault(name, {"checks": [], "wire": 0})["checks"]
        delays, _, timing_checks = block.partition("(TIMINGCHECK")
        if re.search(r"\(PORT\s+(D|SCE)\b", delays):
            raise JudgeError(f"a port delay at D or SCE of {name} in {sdf_path}, which the window does not read")
        for line in timing_checks.splitlines():
            if not re.search(r"\b(D|SCE|SCD)\b", line):
                continue
            match = entry_pattern.fullmatch(line.strip())
            if match is None:
                raise JudgeError(f"unreadable check of {name} in {sdf_path}: {line.strip()}")
            check, edge, pin, triple = match.groups()
            entries.append((check.lower(), edge, pin, values_of(triple, f"at {pin} of {name}")))

    # Find the longest wire into each instance's D or SCE
    wire_pattern = re.compile(r"\(INTERCONNECT\s+\S+\s+(\S+)/(D|SCE)\s+((?:\([^()]*\)\s*)+)\)")
    for match in wire_pattern.finditer(text):
        name = unescape(match.group(1))
        if name in limits:
            values = [value for triple in re.findall(r"\(([^()]*)\)", match.group(3))
                      for value in values_of(triple, f"of the wire to {name}/{match.group(2)}")]
            limits[name]["wire"] = max([limits[name]["wire"]] + values)
    return limits


# Check that a traced flop has every setup and hold limit of D and SCE
def check_limits(name, limits, sdf_path):
    found = {(check, edge, pin) for check, edge, pin, values in limits.get(name, {"checks": []})["checks"]}
    for check in SAMPLE_CHECKS:
        for edge in ("posedge", "negedge"):
            for pin in SAMPLED_PINS:
                if (check, edge, pin) not in found:
                    raise JudgeError(f"no {check} limit of {edge} {pin} at {name} in {sdf_path}")


# Name the pins whose limit in the SDF equals a violation's limit
def pins_of_limit(limits, check, limit):
    return sorted({pin for kind, edge, pin, values in limits["checks"]
                   if kind == check and any(abs(value - limit) <= 1 for value in values)})


# Read what the run printed
def read_log(path, run, seed, period, traced):
    lines = read_lines(path)
    found = {
        "annotation": None,
        "checks": None,
        "verdicts": [],
        "errors": [],
        "unknown_total": None,
        "unknown": [],
        "figures": {},
        "reset_delays": None,
        "assertions": {port: [] for port in CLOCK_PORTS.values()},
        "levels": {port: [] for port in CLOCK_PORTS.values()},
        "header": None,
        "loads": {register: [] for register in HOLDING_REGISTERS},
        "copies": {register: [] for register in HOLDING_REGISTERS},
        "load_counts": None,
        "copy_counts": None,
        "unsolved": None,
        "traces": {name: {pin: [] for pin in SAMPLED_PINS} for name in traced},
        "trace_counts": {},
        "traced_total": None,
    }
    for line in lines:
        if line.startswith("ANNOTATION complete:"):
            found["annotation"] = line.split(":", 1)[1].strip()
            if match := re.search(r"(\d+) negative check pairs without an exact delayed-signal solution", line):
                found["unsolved"] = int(match.group(1))
        elif match := re.fullmatch(r"TIMING CHECKS (\d+) violations", line):
            found["checks"] = int(match.group(1))
        elif line in ("BENCH PASS", "BENCH FAIL"):
            found["verdicts"].append(line.split()[1])
        elif match := re.match(r"\[[\d.]+ ns\] ERROR (.*)", line):
            found["errors"].append(match.group(1))
        elif match := re.fullmatch(r"NETLIST unknown output samples (\d+)", line):
            found["unknown_total"] = int(match.group(1))
        elif match := re.fullmatch(r"NETLIST (\S+) unknown in (\d+) samples from ([\d.]+) to ([\d.]+) ns", line):
            found["unknown"].append(f"{match.group(1)} {match.group(2)} samples {match.group(3)} to {match.group(4)} ns")
        elif match := re.fullmatch(r"NETLIST reset (rst_n|ring_rst_n) ([01]) at ([\d.]+) ns", line):
            time = round(float(match.group(3)) * 1000)
            found["levels"][match.group(1)].append((time, match.group(2)))
            if match.group(2) == "0":
                found["assertions"][match.group(1)].append(time)
        elif match := re.fullmatch(r"NETLIST reset to outputs at most ([\d.]+) ns \(rst_n\), ([\d.]+) ns \(ring_rst_n\)", line):
            found["reset_delays"] = (float(match.group(1)), float(match.group(2)))
        elif match := re.fullmatch(r"NETLIST (status_hold|config_hold) load at ([\d.]+) ns", line):
            found["loads"][match.group(1)].append(round(float(match.group(2)) * 1000))
        elif match := re.fullmatch(r"NETLIST (status_hold|config_hold) copy edges from ([\d.]+) to ([\d.]+) ns", line):
            found["copies"][match.group(1)].append((round(float(match.group(2)) * 1000),
                                                    round(float(match.group(3)) * 1000)))
        elif match := re.fullmatch(r"NETLIST (status_hold|config_hold) copy edges from ([\d.]+) ns to the end", line):
            found["copies"][match.group(1)].append((round(float(match.group(2)) * 1000), None))
        elif match := re.fullmatch(r"NETLIST holding register loads (\d+) \(status_hold\), (\d+) \(config_hold\)", line):
            found["load_counts"] = {"status_hold": int(match.group(1)), "config_hold": int(match.group(2))}
        elif match := re.fullmatch(r"NETLIST holding register copy runs (\d+) \(status_hold\), (\d+) \(config_hold\)",
                                   line):
            found["copy_counts"] = {"status_hold": int(match.group(1)), "config_hold": int(match.group(2))}
        elif re.match(r"NETLIST (status_hold|config_hold|holding register) ", line):
            raise JudgeError(f"unreadable line in the log: {line}")
        elif match := re.fullmatch(r"NETLIST trace (\S+) (D|SCE) ([01xz]) at ([\d.]+) ns", line):
            if match.group(1) not in found["traces"]:
                raise JudgeError(f"a trace of a flop that was not asked for: {line}")
            found["traces"][match.group(1)][match.group(2)].append((round(float(match.group(4)) * 1000),
                                                                    match.group(3)))
        elif match := re.fullmatch(r"NETLIST trace (\S+) changes (\d+) \(D\), (\d+) \(SCE\)", line):
            found["trace_counts"][match.group(1)] = {"D": int(match.group(2)), "SCE": int(match.group(3))}
        elif match := re.fullmatch(r"NETLIST traced flops (\d+)", line):
            found["traced_total"] = int(match.group(1))
        elif line.startswith("NETLIST trace"):
            raise JudgeError(f"unreadable line in the log: {line}")
        elif match := re.fullmatch(r"FIGURE (\w+) (\d+)", line):
            found["figures"][match.group(1)] = int(match.group(2))
        elif match := re.match(r"\[0\.0 ns\] test (\w+), seed (\d+), coarse_groups \d+, clk ([\d.]+) ns", line):
            found["header"] = (match.group(1), int(match.group(2)), float(match.group(3)))

    if found["header"] is None:
        raise JudgeError("the bench printed no test header")
    test, test_seed, test_period = found["header"]
    if test != run or test_seed != seed or abs(test_period - period) > 0.005:
        raise JudgeError(f"the bench ran {test} from seed {test_seed} at {test_period} ns, "
                         f"not {run} from seed {seed} at {period} ns")
    if found["annotation"] is None:
        raise JudgeError("no complete annotation reported")
    if found["checks"] is None:
        raise JudgeError("no timing-check count reported")
    if len(found["verdicts"]) != 1:
        raise JudgeError(f"{len(found['verdicts'])} bench verdicts in the log")
    if found["unknown_total"] is None or found["reset_delays"] is None or found["load_counts"] is None \
            or found["copy_counts"] is None:
        raise JudgeError("the wrapper printed no summary")
    for register in HOLDING_REGISTERS:
        if len(found["loads"][register]) != found["load_counts"][register]:
            raise JudgeError(f"{len(found['loads'][register])} loads of {register} listed, "
                             f"{found['load_counts'][register]} counted")
        if len(found["copies"][register]) != found["copy_counts"][register]:
            raise JudgeError(f"{len(found['copies'][register])} copy runs of {register} listed, "
                             f"{found['copy_counts'][register]} counted")

    # Check the traces
    # Each traced pin has its value at the start and then one line a change.
    if traced:
        if found["traced_total"] != len(traced):
            raise JudgeError(f"the log traces {found['traced_total']} flops, {len(traced)} were asked for")
        if found["unsolved"] is None:
            raise JudgeError("the annotation summary gives no count of unsolved negative check pairs")
        for name in traced:
            counts = found["trace_counts"].get(name)
            if counts is None:
                raise JudgeError(f"no trace count of {name}")
            for pin in SAMPLED_PINS:
                if len(found["traces"][name][pin]) != counts[pin] + 1:
                    raise JudgeError(f"{len(found['traces'][name][pin])} trace lines of {pin} at {name}, "
                                     f"{counts[pin]} changes and the start value counted")
    return found


# Tell whether a flop took D exactly at an edge
# The flop takes D where its SCE is 0 and D does not change from the widest
# setup limit of D and SCE before the edge to their widest hold limit after it,
# whichever pin the violated check names. A negative limit counts as zero. The
# window grows by the longest wire delay into D or SCE at each end, because the
# trace may read a pin ahead of its wire. The rule needs the cell models'
# delayed signals, so it holds only in a run that solved every negative check
# pair exactly.
def took_data(edge, limits, trace):
    checks = limits["checks"]
    setup = max([0] + [max(values) for check, _, pin, values in checks if check == "setup" and pin in SAMPLED_PINS])
    hold = max([0] + [max(values) for check, _, pin, values in checks if check == "hold" and pin in SAMPLED_PINS])
    first = edge - setup - limits["wire"]
    last = edge + hold + limits["wire"]

    def steady(changes, levels):
        before = [value for time, value in changes if time < first]
        inside = [time for time, value in changes if first <= time <= last]
        return bool(before) and before[-1] in levels and not inside

    return steady(trace["D"], "01") and steady(trace["SCE"], "0")


# Tell whether a receiver copied a holding register's sample
# The sample stands from the violation until the register's next load. The
# bench reads the requests and copy terms at the clock ports, ahead of the trees,
# so the time is widened by one clk period at each end, which is longer than
# either tree's insertion delay and a flop's clock-to-output delay. Where the
# register does not load again the sample stands to the end of the run. A run
# of copy edges that overlaps that time counts as a copy.
def copied(register, start, end, loads, copies, clk_period):
    next_loads = [time for time in loads[register] if time > end]
    first = start - clk_period
    last = next_loads[0] + clk_period if next_loads else None
    for copy_first, copy_last in copies[register]:
        if (last is None or copy_first <= last) and (copy_last is None or copy_last >= first):
            return True
    return False


# Sort the violations into their classes
# Three classes are expected by design and listed without failing the run. The
# first flop of a synchronizer samples an asynchronous request, or a reset
# synchronizer sees its reset released near the clock edge, and the next flop
# settles it. An element that its own domain's reset clears is being reset, and
# drops the sample, from that reset's fall until one clock period after it has
# reached the flops, which takes up to the run's measured reset-to-output delay.
# An element without that reset keeps what it samples. In the same window it is
# excused only where its own domain alone reads it, since the core's flags keep
# such a value from every use until its next load, where every reader in
# another domain is held in reset at the time, or, at a crossing's holding
# register, where the run shows that the receiver copied nothing until the
# register loaded again. A violation at any other element that a live domain or
# a port reads fails the run. A data event before the first reset comes from
# the unknown start state. A setup or hold violation at a scan flop that the
# run's trace shows took D exactly is listed as a scan pin violation. Every
# other violation is a timing fault.
def classify(violations_path, scope, domains, cleared, read_across, pins, assertions, levels, periods, reset_delays,
             loads, copies, limits, traces, solved):
    lines = read_lines(violations_path)
    header = "time_ps\tinstance\tcell\tcheck\treference_ps\tdata_ps\tlimit_ps\tshort_ps"
    if not lines or lines[0] != header:
        raise JudgeError(f"unexpected header in {violations_path}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 8 or not fields[1].startswith(scope):
            raise JudgeError(f"unreadable violation at {violations_path}:{number}")
        name = fields[1][len(scope):]
        check = fields[3]
        reference_time = int(fields[4])
        data_time = int(fields[5])
        holding = HOLDING_BIT.match(name)
        domain = domains.get(name)
        reset = CLOCK_PORTS.get(domain)
        falls = [time for time in assertions.get(reset, []) if time <= data_time]
        held = {port for port, changes in levels.items()
                if [value for time, value in changes if time <= data_time][-1:] == ["0"]}
        if check in ("setup", "hold", "setuphold") and SYNCHRONIZER_DATA.search(name):
            kind = "synchronizer"
        elif check in ("recovery", "removal", "recrem") and SYNCHRONIZER_RESET.search(name):
            kind = "synchronizer"
        elif reset is None:
            kind = "fault"
        elif not falls and assertions[reset]:
            kind = "power-up"
        elif falls and data_time - falls[-1] <= periods[domain] + reset_delays[reset] \
                and (reset in cleared.get(name, set()) or not read_across(name, held)
                     or holding and not copied(holding.group(1), min(reference_time, data_time),
                                               max(reference_time, data_time), loads, copies, periods["clk"])):
            kind = "reset assertion"
        else:
            kind = "fault"
        if kind == "fault" and check in SAMPLE_CHECKS and name in traces and solved \
                and took_data(reference_time, limits[name], traces[name]):
            kind = "scan pin"
        rows.append(fields + [domain or "unknown", kind])
    return rows


# Check that the traced run repeats the run without the trace
# Its verdict stands for the first run only where both list the same violations.
def same_run(violations_path, first_path):
    traced = read_lines(violations_path)
    first = read_lines(first_path)
    if traced != first:
        raise JudgeError(f"the traced run lists {len(traced) - 1} violations and the first run {len(first) - 1}, "
                         f"not the same ones")


# Tell whether a fault is a setup or hold violation at a scan flop
def traceable(row, scope, pins):
    connections = pins.get(row[1][len(scope):], {})
    return row[3] in SAMPLE_CHECKS and all(pin in connections for pin in SAMPLED_PINS)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--classified", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--clk-period", type=float, required=True)
    parser.add_argument("--ring-period", type=float, required=True)
    traces = parser.add_mutually_exclusive_group()
    traces.add_argument("--trace-request", help="file to list the flops that a second run must trace")
    traces.add_argument("--traced", help="file listing the flops that this run traces")
    parser.add_argument("--first-violations", help="violation list of the run without the trace")
    arguments = parser.parse_args()
    if bool(arguments.traced) != bool(arguments.first_violations):
        parser.error("--traced and --first-violations go together")
    label = f"{arguments.corner} {arguments.run} seed {arguments.seed}"
    scope = arguments.scope + "."

    try:
        if arguments.status not in (0, 1):
            raise JudgeError(f"the simulator exited {arguments.status}")
        traced = read_lines(arguments.traced) if arguments.traced else []
        if arguments.traced and not traced:
            raise JudgeError(f"no flop listed in {arguments.traced}")
        found = read_log(arguments.log, arguments.run, arguments.seed, arguments.clk_period, traced)
        periods = {"clk": round(arguments.clk_period * 1000), "ring_clk": round(arguments.ring_period * 1000)}
        domains, cleared, read_across, pins = clock_domains(arguments.netlist)
        unknown = [name for name in traced if name not in pins]
        if unknown:
            raise JudgeError(f"traced flops not in the netlist: {', '.join(unknown)}")
        reset_delays = {"rst_n": round(found["reset_delays"][0] * 1000), "ring_rst_n": round(found["reset_delays"][1] * 1000)}
        limits = sdf_limits(arguments.sdf, set(traced)) if traced else {}
        for name in traced:
            check_limits(name, limits, arguments.sdf)
        if traced:
            same_run(arguments.violations, arguments.first_violations)
        rows = classify(arguments.violations, scope, domains, cleared, read_across, pins,
                        found["assertions"], found["levels"], periods, reset_delays, found["loads"],
                        found["copies"], limits, found["traces"], found["unsolved"] == 0)
        if len(rows) != found["checks"]:
            raise JudgeError(f"{len(rows)} violations listed, {found['checks']} counted")
        faults = [row for row in rows if row[-1] == "fault"]
    except JudgeError as error:
        print(f"delay_sim: {label}: {error}")
        print(f"delay_sim: {label}: ERROR (could not judge) {arguments.seconds} s")
        return 2

    with open(arguments.classified, "w") as classified:
        classified.write("time_ps\tinstance\tcell\tcheck\treference_ps\tdata_ps\tlimit_ps\tshort_ps\tdomain\tclass\n")
        for row in rows:
            classified.write("\t".join(row) + "\n")

    # Ask for a trace where only scan flops' setup and hold checks fail a run that otherwise passes
    clean = found["verdicts"][0] == "PASS" and not found["unknown_total"] and arguments.status == 0
    if arguments.trace_request:
        request = sorted({row[1][len(scope):] for row in faults}) \
            if clean and faults and all(traceable(row, scope, pins) for row in faults) else []
        with open(arguments.trace_request, "w") as listing:
            listing.writelines(f"{name}\n" for name in request)
        if request:
            print(f"delay_sim: {label}: {len(faults)} setup or hold faults at {len(request)} scan flops, "
                  f"judged in a second run that traces their D and SCE: {', '.join(request[:LISTED_FAULTS])}")
            return NEEDS_TRACE

    # Report the details
    # Each fault names the pins whose limit in the SDF equals the one violated.
    # An SDF that cannot be read there leaves the pins unnamed, since the fault
    # fails the run whatever its pin.
    try:
        if faults:
            limits.update(sdf_limits(arguments.sdf, {row[1][len(scope):] for row in faults}))
    except JudgeError as error:
        print(f"delay_sim: {label}: pins of the faults not named: {error}")
    classes = Counter(row[-1] for row in rows)
    groups = {}
    for row in faults:
        name = row[1][len(scope):]
        named = pins_of_limit(limits.get(name, {"checks": []}), row[3], int(row[6]))
        first, worst, count, pins = groups.get((name, row[3]), (int(row[5]), 0, 0, set()))
        groups[name, row[3]] = (first, max(worst, int(row[7])), count + 1, pins | set(named or ["unmatched"]))
    for (name, check), (first, worst, count, pins) in sorted(groups.items(), key=lambda item: item[1][0])[:LISTED_FAULTS]:
        print(f"delay_sim: {label}: timing fault {check} at {name}, pin {'/'.join(sorted(pins))} by its limit, "
              f"{count} times from {first / 1000:.3f} ns, short by up to {worst} ps")
    if len(groups) > LISTED_FAULTS:
        print(f"delay_sim: {label}: faults at {len(groups) - LISTED_FAULTS} more elements in {arguments.classified}")
    for message in list(dict.fromkeys(found["errors"]))[:5]:
        print(f"delay_sim: {label}: bench error: {message}")
    for entry in found["unknown"]:
        print(f"delay_sim: {label}: unknown output {entry}")

    # Give the verdict
    failures = []
    if found["verdicts"][0] != "PASS":
        failures.append("bench")
    if found["unknown_total"]:
        failures.append("unknown outputs")
    if faults:
        failures.append("timing faults")
    if found["verdicts"][0] == "PASS" and arguments.status != 0:
        failures.append(f"exit {arguments.status}")
    verdict = "PASS" if not failures else "FAIL (" + ", ".join(failures) + ")"
    figures = "".join(f", {name} {value}" for name, value in sorted(found["figures"].items()))
    trace_note = f", {len(traced)} flops traced" if traced else ""
    print(f"delay_sim: {label}: {verdict}, bench {found['verdicts'][0]}, "
          f"{found['unknown_total']} unknown output samples, {len(rows)} violations "
          f"({classes['fault']} faults, {classes['synchronizer']} synchronizer, "
          f"{classes['reset assertion']} reset assertion, {classes['power-up']} power-up, "
          f"{classes['scan pin']} scan pin), "
          f"reset to outputs {found['reset_delays'][0]:.3f} ns (rst_n) and {found['reset_delays'][1]:.3f} ns (ring_rst_n)"
          f"{trace_note}{figures}, {arguments.seconds} s")
    return 0 if not failures else 1


# Count a crash as a run that could not be judged
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"delay_sim: the verdict crashed: {type(error).__name__}: {error}")
        sys.exit(2)
