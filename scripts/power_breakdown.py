#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
LAYOUT_KEYS = ["period_clk_ns", "registers", "cell_area_um2", "macro_area_um2"]
REPORT_KEYS = ["power_mw", "workload_ns"] + LAYOUT_KEYS + FIGURES
AREA_TOLERANCE_UM2 = 1.0
TOLERANCE_MW = 0.01
CLOCK_PORTS = ["clk", "ring_clk"]

UNIT_ROWS = ["intake", "history memory"] + \
    [f"test bank {i}" for i in range(4)] + [f"reference bank {i}" for i in range(4)] + \
    ["test counters, delta stage", "test counters, count stage",
     "reference counters, delta stage", "reference counters, count stage",
     "rank", "search", "output stage", "crossings and ring",
     "clock tree buffers", "clock gates", "hold buffers", "port buffers", "fill"]
PORT_LOADS = "port buffers"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def progress(message):
    print(f"power-breakdown: {message}", file=sys.stderr, flush=True)


# Read the sign-off's figures
# A run that read power alone takes its layout's figures from a whole run of the
# same grade, which must have judged the same final DEF.
def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report["figures"], report.get("inputs", {})
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")


def read_report(path, layout_path=None):
    figures, inputs = read_json(path)
    if layout_path:
        layout_figures, layout_inputs = read_json(layout_path)
        layouts = [name for name in inputs if name.endswith(".def")]
        if not layouts:
            fail(f"{path}: no final DEF among the run's inputs")
        for name in layouts:
            if layout_inputs.get(name) != inputs[name]:
                fail(f"{path}: {name} differs from the one that {layout_path} judged")
        for key in LAYOUT_KEYS:
            if key in figures:
                fail(f"{path}: figure {key} is in the run itself, so --layout-run is not needed")
            if key in layout_figures:
                figures[key] = layout_figures[key]
    for key in REPORT_KEYS:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    return figures


# Read the per-instance power
def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in instances:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# Read the workload's toggle rates and duties
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    applying = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            applying = number
            break
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)

    # Accept only the block that applies the table, up to the end of the file
    if applying is None:
        fail(f"{path}: no block applies the activities")
    block = "\n".join(lines[applying - 1:])
    if block.count("{") != block.count("}") or not block.rstrip().endswith("}"):
        fail(f"{path}:{applying}: the applying block does not close")
    for number, line in enumerate(lines[applying:], start=applying + 1):
        if line.startswith("set \"::so::activity("):
            fail(f"{path}:{number}: activity after the applying block")
    for port in CLOCK_PORTS:
        if port not in activity:
            fail(f"{path}: no activity for the clock port {port}")
    return activity


# Read the file names that a sign-off step script lists
def listed_files(path, variable):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"set ::so::{variable} [list "):
                return re.findall(r'"([^"]+)"', line)
    fail(f"{path}: no list ::so::{variable}")


# Read masters' sizes, classes and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: missing")
        master = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"size": None, "class": None, "pins": {}, "file": path}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    try:
                        master["size"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed size: {line.strip()}")
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


def read_liberty_directions(paths):
    directions = defaultdict(dict)
    cell_pattern = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*"?(\w+)"?')
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: missing")
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            for match in pin_pattern.finditer(text, start, end):
                directions[cell][match.group(1)] = match.group(2)
    return directions


# Tokenize and parse the flat netlist
TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*)|(?P<escaped>\\\S+)|(?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|(?P<number>\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<mark>[()\[\]{}.,;:])")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.cells = {}


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unparsed text: {text[position:position + 60].splitlines()[0]}")
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
        elif kind != "comment":
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    tokens = tokenize(path)
    netlist = Netlist()
    index = 0

    def peek(offset=0):
        return tokens[index + offset]

    def take(kind=None, value=None):
        nonlocal index
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}:{token[2]}: unparsed near '{token[1]}'")
        index += 1
        return token

    def reference():
        token = peek()
        if token[0] == "constant":
            take()
            return [None]
        if token[1] == "{":
            take()
            nets = reference()
            while peek()[1] == ",":
                take()
                nets += reference()
            take("mark", "}")
            return nets
        name = take("name")[1]
        if peek()[1] == "[":
            take()
            bit = take("number")[1]
            take("mark", "]")
            return [f"{name}[{bit}]"]
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    take("name", "module")
    take("name")
    take("mark", "(")
    while peek()[1] != ")":
        take("name")
        if peek()[1] == ",":
            take()
    take("mark", ")")
    take("mark", ";")
    while peek()[1] != "endmodule":
        keyword = peek()
        if keyword[0] == "end":
            fail(f"{path}:{keyword[2]}: no endmodule")
        if keyword[1] in ("input", "output", "inout", "wire"):
            take()
            bounds = None
            if peek()[1] == "[":
                take()
                high = int(take("number")[1])
                take("mark", ":")
                low = int(take("number")[1])
                take("mark", "]")
                bounds = (high, low)
            names = [take("name")[1]]
            while peek()[1] == ",":
                take()
                names.append(take("name")[1])
            take("mark", ";")
            for name in names:
                if bounds:
                    netlist.buses[name] = bounds
                if keyword[1] != "wire":
                    bits = [name] if not bounds else \
                        [f"{name}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = keyword[1]
            continue
        master = take("name")[1]
        instance = take("name")
        if instance[1] in netlist.cells:
            fail(f"{path}:{instance[2]}: instance {instance[1]} appears twice")
        take("mark", "(")
        connections = []
        while peek()[1] != ")":
            take("mark", ".")
            pin = take("name")[1]
            take("mark", "(")
            nets = reference() if peek()[1] != ")" else []
            take("mark", ")")
            connections.append((pin, nets, instance[2]))
            if peek()[1] == ",":
                take()
        take("mark", ")")
        take("mark", ";")
        netlist.cells[instance[1]] = (master, connections)
    take("name", "endmodule")
    if peek()[0] != "end":
        fail(f"{path}:{peek()[2]}: text after endmodule")
    return netlist


# Resolve each connection to a pin bit and a direction
def connect(netlist, masters, directions, path):
    drivers = {}
    sinks = defaultdict(list)
    pins = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            sinks[port].append(("port", port))
    for instance, (master, connections) in netlist.cells.items():
        if master not in masters:
            fail(f"{path}: instance {instance} of {master}, which no LEF holds")
        lef_pins = masters[master]["pins"]
        cell_pins = {}
        for pin, nets, line in connections:
            if len(nets) == 1 and pin in lef_pins:
                bits = [pin]
            else:
                bits = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            for bit, net in zip(bits, nets):
                if bit not in lef_pins:
                    fail(f"{path}:{line}: {master} has no pin {bit}")
                direction = lef_pins[bit]["direction"] or directions.get(master, {}).get(bit)
                if direction not in ("input", "output"):
                    fail(f"{path}:{line}: no direction for pin {bit} of {master}")
                if net is None:
                    continue
                cell_pins[bit] = (direction, net)
                if direction == "output":
                    if net in drivers:
                        fail(f"{path}:{line}: net {net} has two drivers")
                    drivers[net] = (instance, bit)
                else:
                    sinks[net].append((instance, bit))
        pins[instance] = cell_pins
    return drivers, sinks, pins


# Classify cells by their masters' pins
def cell_kind(master_name, masters):
    master = masters[master_name]
    if master["class"] and master["class"].startswith("BLOCK"):
        return "macro"
    names = set(master["pins"])
    if "GCLK" in names:
        return "gate"
    if "CLK" in names and ("Q" in names or "Q_N" in names):
        return "flop"
    signals = [pin for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")]
    if len(signals) == 2 and re.search(r"_(buf|inv|dlygate|clkbuf|clkinv)", master_name):
        return "buffer"
    return "logic"


def register_group(name):
    base = re.sub(r"\$_\w+$", "", name)
    head, dot, tail = base.rpartition(".")
    return head + dot + re.sub(r"(\[\d+\])+$", "", tail)


# Name the unit that owns a named instance
def owner_unit(name):
    match = re.match(r"g_(test|reference)\[(\d)\]\.u_bank\.", name)
    if match:
        return f"{match.group(1)} bank {match.group(2)}"
    match = re.match(r"u_(test|reference)_counters\.(\S+)", name)
    if match:
        stage = "count" if re.match(r"(below_counts|u_count_gate)\b|g_block\[\d+\]\.", match.group(2)) else "delta"
        return f"{match.group(1)} counters, {stage} stage"
    for prefix, unit in (("u_column_intake.", "intake"), ("u_rank_logic.", "rank"), ("u_level_search.", "search"),
                         ("u_output_stage.", "output stage"), ("u_control_crossing.", "crossings and ring"),
                         ("u_ring_node.", "crossings and ring"), ("u_core_reset.", "crossings and ring"),
                         ("u_ring_reset.", "crossings and ring")):
        if name.startswith(prefix):
            return unit
    return None


class Breakdown:
    def __init__(self, run, layout_run=None):
        self.run = run
        self.report = read_report(os.path.join(run, "report.json"),
                                  layout_run and os.path.join(layout_run, "report.json"))
        progress(f"read {run}/report.json: power_mw {self.report['power_mw']:.4f}")
        self.instances = read_instances(os.path.join(run, "power", "instances.tsv"))
        progress(f"read {len(self.instances)} instances from power/instances.tsv")
        self.activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        progress(f"read {len(self.activity)} toggle rates from activity/activity.tcl")
        lefs = listed_files(os.path.join(run, "layout", "export.tcl"), "lefs")
        self.masters = read_lefs(lefs)
        libraries = listed_files(os.path.join(run, "power", "power.tcl"), "libs")
        directions = read_liberty_directions(libraries)
        progress(f"read {len(self.masters)} masters from {len(lefs)} LEF files and {len(libraries)} Liberty files")
        netlist_path = os.path.join(run, "layout", "final.v")
        self.netlist = read_netlist(netlist_path)
        progress(f"read {len(self.netlist.cells)} cells from layout/final.v")
        self.drivers, self.sinks, self.pins = connect(self.netlist, self.masters, directions, netlist_path)
        self.kinds = {name: cell_kind(master, self.masters) for name, (master, _) in self.netlist.cells.items()}
        self.check_instances()

    def power(self, name):
        return self.instances[name][1][3]

    def area(self, name):
        return self.masters[self.instances[name][0]]["size"]

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"{self.run}/activity/activity.tcl: no activity for {pin}")
        return self.activity[pin]

    # Match the netlist with the power table
    def check_instances(self):
        for name, (master, _) in self.netlist.cells.items():
            if name not in self.instances:
                fail(f"{self.run}/power/instances.tsv: no power for netlist instance {name}")
            if self.instances[name][0] != master:
                fail(f"{self.run}/power/instances.tsv: {name} is a {self.instances[name][0]}, the netlist says {master}")
        for name, (master, values) in self.instances.items():
            if master not in self.masters or self.masters[master]["size"] is None:
                fail(f"{self.run}/power/instances.tsv: no LEF size for {master} of {name}")
            if name not in self.netlist.cells:
                cell_class = self.masters[master]["class"] or ""
                if not re.match(r"CORE (SPACER|WELLTAP|ENDCAP)", cell_class) or values[3] != 0.0:
                    fail(f"{self.run}/power/instances.tsv: {name} ({master}) is not in layout/final.v")

    # Follow the clock nets down from the clock ports
    def trace_clocks(self):
        self.clock_nets = set()
        pending = list(CLOCK_PORTS)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin in self.sinks.get(net, []):
                kind = self.kinds.get(instance)
                if kind == "buffer" or (kind == "gate" and pin == "CLK"):
                    for other_pin, (direction, other_net) in self.pins[instance].items():
                        if direction == "output":
                            pending.append(other_net)

    # Find the gate, memory branch or root above a clock net
    def clock_source(self, net, start):
        branch = None
        seen = set()
        while True:
            if net in seen:
                fail(f"{self.run}/layout/final.v: the clock path of {start} loops at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"{self.run}/layout/final.v: the clock path of {start} ends at the undriven net {net}")
            instance, pin = driver
            if instance == "port":
                if pin not in CLOCK_PORTS:
                    fail(f"{self.run}/layout/final.v: the clock path of {start} reaches the port {pin}")
                return branch or pin, None, pin
            kind = self.kinds[instance]
            if kind == "gate":
                return branch or instance, instance, self.clock_source(self.pins[instance]["CLK"][1], start)[2]
            if kind != "buffer":
                fail(f"{self.run}/layout/final.v: the clock path of {start} meets {instance}, "
                     f"a {self.netlist.cells[instance][0]}")
            if instance.startswith("memory_clock_") and branch is None:
                branch = "memory clock " + instance.rsplit("_", 1)[1]
            inputs = [data[1] for data in self.pins[instance].values() if data[0] == "input"]
            net = inputs[0]

    # Give every instance its row
    def assign_rows(self):
        self.trace_clocks()
        self.rows = {}
        walked = []
        for name, (master, _) in self.instances.items():
            kind = self.kinds.get(name)
            if name not in self.netlist.cells:
                row = "fill"
            elif kind == "gate":
                row = "clock gates"
            elif kind == "buffer" and any(data[0] == "input" and data[1] in self.clock_nets
                                          for data in self.pins[name].values()):
                row = "clock tree buffers"
            elif re.match(r"hold\d+$", name):
                row = "hold buffers"
            elif re.match(r"(input|output)\d+$", name) or name.startswith("antenna_"):
                row = "port buffers"
            elif name == "u_column_intake.u_history_ram.u_history":
                row = "history memory"
            else:
                row = owner_unit(name)
                if row is None:
                    walked.append(name)
                    continue
            self.rows[name] = {row: 1.0}
        self.walk(walked)

    # Attribute unnamed cells to the units their cones load
    def walk(self, names):
        endpoints = {}
        units = []
        for name, kind in self.kinds.items():
            if kind in ("flop", "macro", "gate"):
                unit = "intake" if name == "u_column_intake.u_history_ram.u_history" else owner_unit(name)
                if unit is None:
                    fail(f"{self.run}/layout/final.v: {kind} {name} belongs to no unit")
                endpoints[name] = (len(endpoints), unit)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                endpoints[("port", port)] = (len(endpoints), PORT_LOADS)
        masks = defaultdict(int)
        for index, unit in endpoints.values():
            masks[unit] |= 1 << index
        units = sorted(masks, key=UNIT_ROWS.index)

        reach = {}
        state = {}

        def net_reach(root):
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in reach:
                    continue
                children = []
                for instance, pin in self.sinks.get(net, []):
                    key = ("port", pin) if instance == "port" else instance
                    if key in endpoints:
                        continue
                    children += [data[1] for data in self.pins[instance].values() if data[0] == "output"]
                if not expanded:
                    if state.get(net) == "open":
                        fail(f"{self.run}/layout/final.v: a combinational loop runs through {net}")
                    state[net] = "open"
                    stack.append((net, True))
                    stack += [(child, False) for child in children if child not in reach]
                    continue
                bits = 0
                for instance, pin in self.sinks.get(net, []):
                    key = ("port", pin) if instance == "port" else instance
                    if key in endpoints:
                        bits |= 1 << endpoints[key][0]
                for child in children:
                    bits |= reach[child]
                reach[net] = bits
                state[net] = "closed"
            return reach[root]

        self.ties = 0
        self.port_only = 0
        self.unloaded = []
        for name in names:
            bits = 0
            for direction, net in self.pins[name].values():
                if direction == "output":
                    bits |= net_reach(net)
            counts = {unit: (bits & masks[unit]).bit_count() for unit in units}
            best = max(counts.values())
            if best == 0:
                self.unloaded.append(name)
                self.rows[name] = {"logic without a register load": 1.0}
                self.walked_power["logic without a register load"] += self.power(name)
                continue
            winners = [unit for unit in units if counts[unit] == best]
            if len(winners) > 1:
                self.ties += 1
            if winners == [PORT_LOADS] and sum(counts.values()) == best:
                self.port_only += 1
            self.rows[name] = {unit: 1.0 / len(winners) for unit in winners}
            for unit in winners:
                self.walked_power[unit] += self.power(name) / len(winners)
        progress(f"walked {len(names)} cells: {self.ties} ties, {self.port_only} port-only cones, "
                 f"{len(self.unloaded)} without a register load")

    def check_total(self, title, total):
        if abs(total - self.report["power_mw"]) > TOLERANCE_MW:
            fail(f"{title}: the rows add up to {total:.4f} mW, the sign-off's power_mw is {self.report['power_mw']:.4f} mW")

    # Table 1
    def figures_table(self):
        figures = self.report
        rows = []
        for key in FIGURES[:3]:
            rows.append([key, f"{figures[key]:.3f}", f"{100 * figures[key] / figures['power_mw']:.1f}"])
        split = sum(figures[key] for key in FIGURES[:3])
        rows.append(["power_mw (internal, switching, leakage)", f"{split:.3f}", "100.0"])
        for key in FIGURES[3:]:
            rows.append([key, f"{figures[key]:.3f}", f"{100 * figures[key] / figures['power_mw']:.1f}"])
        groups = sum(figures[key] for key in FIGURES[3:]) + figures.get("pad_power_mw", 0.0)
        summed = [sum(values[index] for _, values in self.instances.values()) for index in range(4)]
        self.check_total("Figures, internal, switching and leakage", split)
        self.check_total("Figures, clock, sequential, combinational and macro", groups)
        self.check_total("Figures, power/instances.tsv", summed[3])
        for index, key in enumerate(FIGURES[:3]):
            if abs(summed[index] - figures[key]) > TOLERANCE_MW:
                fail(f"power/instances.tsv: its {key} adds up to {summed[index]:.4f} mW, report.json gives {figures[key]:.4f}")
        return {
            "name": "figures",
            "title": "Sign-off power figures",
            "header": ["Figure", "mW", "%"],
            "rows": rows,
            "total": ["power_mw (clock, sequential, combinational, macro)", f"{groups:.3f}", "100.0"],
            "notes": [f"The instance table adds up to {summed[3]:.3f} mW, of which {summed[0]:.3f} internal, "
                      f"{summed[1]:.3f} switching and {summed[2]:.4f} leakage. The workload runs "
                      f"{figures['workload_ns']:.0f} ns at a clk period of {figures['period_clk_ns']} ns."],
        }

    # Table 2
    def unit_table(self):
        self.walked_power = defaultdict(float)
        self.assign_rows()
        power = defaultdict(float)
        area = defaultdict(float)
        cells = defaultdict(float)
        memory = defaultdict(float)
        for name, shares in self.rows.items():
            for row, share in shares.items():
                power[row] += share * self.power(name)
                area[row] += share * self.area(name)
                cells[row] += share
                if self.kinds.get(name) == "macro":
                    memory[row] += share * self.power(name)
        self.check_area()
        order = UNIT_ROWS + sorted(set(power) - set(UNIT_ROWS))
        total_power = sum(power.values())
        self.check_total("By unit", total_power)
        rows = []
        for row in order:
            if row not in power and row not in cells:
                continue
            rows.append([row, f"{cells[row]:.0f}", f"{area[row]:.0f}", f"{memory[row]:.3f}" if memory[row] else "",
                         f"{self.walked_power[row]:.3f}" if self.walked_power[row] else "",
                         f"{power[row]:.3f}", f"{100 * power[row] / self.report['power_mw']:.1f}"])
        self.unit_power = power
        return {
            "name": "units",
            "title": "Power and area by unit",
            "header": ["Unit", "Cells", "Area um2", "Memory mW", "Logic mW", "mW", "%"],
            "rows": rows,
            "total": ["Total", f"{sum(cells.values()):.0f}", f"{sum(area.values()):.0f}", f"{sum(memory.values()):.3f}",
                      f"{sum(self.walked_power.values()):.3f}", f"{total_power:.3f}", "100.0"],
            "notes": [
                "Named cells go to the unit of their instance path. The history macro has a row of its own, and "
                "its wrapper's cells stay with the intake. Clock gates, buffers on a clock net, hold buffers, port "
                "buffers and the ports' antenna diodes have rows of their own. Fill has no power and counts for "
                "its area alone.",
                "Every other cell is walked forward through combinational cells to the first flops, clock gates, "
                "macros or output ports, and it goes to the unit that owns most of these. A clock gate counts for "
                "the stage it clocks, the history macro for the intake, and an output port for the port buffers. "
                f"Where units tie, the cell's power and area are split evenly among them ({self.ties} cells). "
                f"A cone that reaches output ports alone goes to the port buffers ({self.port_only} cells). "
                f"Cells whose cones reach none of these stand in a row of their own ({len(self.unloaded)} cells). "
                "The Logic column gives the walked cells' part of each row.",
                "Area is the masters' LEF size. A counter block's delta stage holds delta, delta_decrement and "
                "delta_valid, its count stage the counters and their gates (below_counts, or g_block[*] from release 2.4).",
            ],
        }

    # Hold the cell and macro areas to the sign-off's
    def check_area(self):
        cells = macros = 0.0
        for name, (master, _) in self.instances.items():
            if self.kinds.get(name) == "macro":
                macros += self.area(name)
            elif name in self.netlist.cells:
                cells += self.area(name)
        for label, value, key in (("cell", cells, "cell_area_um2"), ("macro", macros, "macro_area_um2")):
            if abs(value - self.report[key]) > AREA_TOLERANCE_UM2:
                fail(f"By unit: the {label} areas add up to {value:.1f} um2, the sign-off's {key} is "
                     f"{self.report[key]:.1f} um2")

    # Table 3
    def clock_table(self):
        branches = defaultdict(lambda: {"buffers": 0, "buffer_mw": 0.0, "gate_mw": 0.0, "flops": 0, "flop_mw": 0.0,
                                        "macros": 0, "root": ""})
        self.flop_clocks = {}
        counted = set()
        for name, kind in self.kinds.items():
            if self.rows[name] == {"clock tree buffers": 1.0}:
                inputs = [data[1] for data in self.pins[name].values() if data[0] == "input"]
                branch, _, root = self.clock_source(inputs[0], name)
                if name.startswith("memory_clock_"):
                    branch = "memory clock " + name.rsplit("_", 1)[1]
                branches[branch]["buffers"] += 1
                branches[branch]["buffer_mw"] += self.power(name)
                branches[branch]["root"] = root
                counted.add(name)
            elif kind == "gate":
                branch, _, root = self.clock_source(self.pins[name]["GCLK"][1], name)
                branches[branch]["gate_mw"] += self.power(name)
                branches[branch]["root"] = root
                counted.add(name)
            elif kind == "flop":
                branch, gate, root = self.clock_source(self.pins[name]["CLK"][1], name)
                self.flop_clocks[name] = (gate, root)
                branches[branch]["flops"] += 1
                branches[branch]["flop_mw"] += self.power(name)
                branches[branch]["root"] = root
                counted.add(name)
            elif kind == "macro":
                clock_pins = [net for direction, net in self.pins[name].values() if net in self.clock_nets]
                if not clock_pins:
                    fail(f"{self.run}/layout/final.v: macro {name} has no pin on a clock net")
                for net in clock_pins:
                    branch, _, root = self.clock_source(net, name)
                branches[branch]["macros"] += 1
                branches[branch]["root"] = root
        if len(self.flop_clocks) != self.report["registers"]:
            fail(f"Clock tree: {len(self.flop_clocks)} flops traced, the sign-off counts {self.report['registers']:.0f}")
        rest = sum(self.power(name) for name in self.instances if name not in counted)

        def order(item):
            name, data = item
            return (CLOCK_PORTS.index(data["root"]), not name in CLOCK_PORTS, name.startswith("memory"), name)

        rows = []
        for name, data in sorted(branches.items(), key=order):
            label = name.replace(".u_cell", "") if name not in CLOCK_PORTS else f"{name} root, ungated"
            share = ""
            if name not in CLOCK_PORTS and not name.startswith("memory"):
                share = f"{self.rate(name + '.GCLK')[0] / self.rate(data['root'])[0]:.3f}"
            rows.append([label, share, str(data["buffers"]), f"{data['buffer_mw']:.3f}",
                         f"{data['gate_mw']:.3f}" if data["gate_mw"] else "", str(data["flops"]),
                         f"{data['flop_mw']:.3f}", str(data["macros"]) if data["macros"] else ""])
        total = sum(data["buffer_mw"] + data["gate_mw"] + data["flop_mw"] for data in branches.values()) + rest
        self.check_total("Clock tree by branch", total)
        rows.append(["all other cells", "", "", "", "", "", f"{rest:.3f}", ""])
        return {
            "name": "clock_tree",
            "title": "Clock tree by branch",
            "header": ["Branch", "Clocked", "Buffers", "Buffer mW", "Gate mW", "Flops", "Flop mW", "Macros"],
            "rows": rows,
            "total": ["Total", "", str(sum(data["buffers"] for data in branches.values())),
                      f"{sum(data['buffer_mw'] for data in branches.values()):.3f}",
                      f"{sum(data['gate_mw'] for data in branches.values()):.3f}",
                      str(len(self.flop_clocks)), f"{total:.3f}", ""],
            "notes": [
                "Each clock buffer, flop and macro clock pin is traced up through buffers to the first clock gate, "
                "or to the clock port. A gate's row holds the buffers and flops below it, and a root's row the "
                "buffers and flops it reaches without a gate. Each gate's own cell stands in its row. The memory clock "
                "rows hold the strong buffers beside the clock port and the buffers below them. Clocked is the "
                "gate's GCLK toggle rate over that of its clock port.",
                "The Flop mW column of the Total row is the whole block, the rest of it standing in the last row.",
            ],
        }

    # Table 4
    def register_table(self, limit=None):
        groups = defaultdict(list)
        for name in self.flop_clocks:
            groups[register_group(name)].append(name)
        entries = []
        hold_count = 0
        self.enable_groups = 0
        for group, names in groups.items():
            gates = {self.flop_clocks[name][0] for name in names}
            roots = {self.flop_clocks[name][1] for name in names}
            if len(roots) != 1:
                fail(f"Register {group}: its flops sit on {len(roots)} clocks")
            root = roots.pop()
            clock_rate = self.rate(root)[0]
            clocked = [self.rate(name + ".CLK")[0] / clock_rate for name in names]
            changes = [self.rate(name + ".Q")[0] / (clock_rate / 2) for name in names]
            loads = []
            kinds = set()
            for name, share in zip(names, clocked):
                gate = self.flop_clocks[name][0]
                hold = self.hold_select(name)
                if gate:
                    loads.append(share)
                    kinds.add("gate")
                elif hold is not None:
                    loads.append(hold)
                    kinds.add("hold")
                    hold_count += 1
                else:
                    loads.append(1.0)
                    kinds.add("enable" if re.search(r"\$_\w*DFF\w*E_", name) else "every")
            if kinds <= {"every", "enable"}:
                load = "every cycle" + (" (enable)" if "enable" in kinds else "")
                self.enable_groups += "enable" in kinds
            else:
                load = f"{sum(loads) / len(loads):.3f}" + ("" if len(kinds) == 1 else " (mixed)")
                if kinds == {"hold"}:
                    load += " hold"
            gate_names = sorted(gate.replace(".u_cell", "") for gate in gates if gate)
            if None in gates:
                gate_names.append(f"none ({root})")
            power = sum(self.power(name) for name in names)
            entries.append((power, [group, str(len(names)), ", ".join(gate_names),
                                    f"{sum(clocked) / len(clocked):.3f}", load, f"{max(changes):.3f}", f"{power:.3f}"]))
        entries.sort(key=lambda entry: -entry[0])
        flop_power = sum(entry[0] for entry in entries)
        rest = sum(self.power(name) for name in self.instances if name not in self.flop_clocks)
        self.check_total("By register group", flop_power + rest)
        shown = entries if limit is None else entries[:limit]
        rows = [entry[1] for entry in shown]
        if len(shown) < len(entries):
            others = entries[len(shown):]
            rows.append([f"{len(others)} other register groups", str(sum(int(entry[1][1]) for entry in others)),
                         "", "", "", "", f"{sum(entry[0] for entry in others):.3f}"])
        rows.append(["all other cells", "", "", "", "", "", f"{rest:.3f}"])
        self.hold_count = hold_count
        return {
            "name": "registers",
            "title": "Power by register group",
            "header": ["Register", "Flops", "Clock gate", "Clocked", "Load", "Data change", "mW"],
            "rows": rows,
            "total": ["Total", str(len(self.flop_clocks)), "", "", "", "", f"{flop_power + rest:.3f}"],
            "notes": [
                "Clocked is the flops' CLK toggle rate over that of their clock port, averaged over the group. "
                "Load is the share of cycles in which the flops take a new value. For a gated group it is the "
                "clocked share. Where a mux2 cell feeds D and one of its inputs is the flop's own Q, it is the "
                "share of time that the select picks the other input, from the select's duty on the workload "
                f"({hold_count} flops). A group of such flops alone is marked hold, and one that mixes kinds is "
                "marked mixed. Every other flop counts as loading every cycle. Where "
                "synthesis named an ungated flop for an enable but built its hold from other cells, the group is "
                f"marked enable ({self.enable_groups} groups), and its load share is an upper bound.",
                "Data change is the largest Q toggle rate of the group's bits over the clock's cycle rate.",
            ],
        }

    # Find a hold multiplexer that feeds D from the flop's own Q
    def hold_select(self, name):
        if "D" not in self.pins[name] or "Q" not in self.pins[name]:
            return None
        own = {self.pins[name]["Q"][1]}
        frontier = list(own)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.sinks.get(net, []):
                if instance != "port" and self.kinds.get(instance) == "buffer" and \
                        not re.search(r"_inv", self.netlist.cells[instance][0]):
                    for direction, out in self.pins[instance].values():
                        if direction == "output" and out not in own:
                            own.add(out)
                            frontier.append(out)
        net = self.pins[name]["D"][1]
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            instance = driver[0]
            master = self.netlist.cells[instance][0]
            if self.kinds[instance] == "buffer" and not re.search(r"_inv", master):
                net = [data[1] for data in self.pins[instance].values() if data[0] == "input"][0]
                continue
            if not re.match(r"sg13g2_mux2_", master):
                return None
            pins = self.pins[instance]
            duty = self.rate(instance + ".S")[1]
            if pins["A0"][1] in own:
                return duty
            if pins["A1"][1] in own:
                return 1.0 - duty
            return None


# Print the tables as text, reStructuredText or TSV
def text_table(table):
    lines = [table["title"], "=" * len(table["title"]), ""]
    body = [table["header"]] + table["rows"] + [table["total"]]
    widths = [max(len(row[index]) for row in body) for index in range(len(table["header"]))]

    def render(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    lines += [render(table["header"]), rule] + [render(row) for row in table["rows"]]
    lines += [rule, render(table["total"]), ""]
    lines += [textwrap.fill(note, 110) for note in table["notes"]]
    return "\n".join(lines) + "\n"


def rst_table(table):
    body = [table["header"]] + table["rows"] + [table["total"]]
    widths = [max(len(row[index]) for row in body) for index in range(len(table["header"]))]
    rule = " ".join("=" * width for width in widths)

    def render(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [f".. table:: {table['title']}", ""]
    block = [rule, render(body[0]), rule] + [render(row) for row in body[1:-1]] + [render(body[-1]), rule]
    lines += ["   " + line for line in block]
    lines += [""] + [textwrap.fill(note, 110) + "\n" for note in table["notes"]]
    return "\n".join(lines)


def write_tsv(folder, table):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{table['name']}.tsv")
    with open(path, "w") as handle:
        for row in [table["header"]] + table["rows"] + [table["total"]]:
            handle.write("\t".join(row) + "\n")
    progress(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by figure, unit, clock branch "
                                                 "and register group")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    parser.add_argument("--tsv", help="also write each table as TSV into this folder")
    parser.add_argument("--groups", type=int, help="list only this many register groups, the highest first")
    parser.add_argument("--layout-run", help="whole sign-off run of the same layout, for a run that read power alone")
    arguments = parser.parse_args()
    try:
        breakdown = Breakdown(arguments.run, arguments.layout_run)
        tables = [breakdown.figures_table()]
        tables.append(breakdown.unit_table())
        tables.append(breakdown.clock_table())
        tables.append(breakdown.register_table(arguments.groups))
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        return 1
    for table in tables:
        print(rst_table(table) if arguments.rst else text_table(table))
        if arguments.tsv:
            write_tsv(arguments.tsv, table)
    print(f"power-breakdown: every table adds up to power_mw {breakdown.report['power_mw']:.3f} mW within "
          f"{TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
