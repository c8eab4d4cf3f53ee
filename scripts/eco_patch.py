#!/usr/bin/env python3
# Functional ECO patch
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

BLOCK = 1024
BIASES = [(1, "and"), (1, "and"), (2, "or"), (2, "and"), (4, "or"), (4, "and"), (5, "or"), (5, "and")]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
FLOP_MASTER = "sg13g2_sdfrbpq_2"
# Test inputs stay free: the reset bypass makes a synchronizer flop and its
# bypass mux equal only in functional mode, and scan must keep them apart.
HELD_INPUTS = {}
SCAN_OUTPUT = "scan_out"


def log(message):
    sys.stdout.write(f"eco_patch: {message}\n")
    sys.stdout.flush()


# Liberty reading
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.sequential = False
        self.clock_gate = False


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[()!'*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            value = f"(M^{primary()})"
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value}^{product()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    return expression


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\n\s*ff\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*direction\s*:\s*(\w+)", body, re.S):
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus.group(2))
                cell.buses[bus.group(1)] = width.group(1) if width else None
                cell.directions[bus.group(1)] = bus.group(3)
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth:
                    character = body[pin_end]
                    if character == "{":
                        depth += 1
                    elif character == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    cell.directions[pin.group(1)] = direction.group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and not cell.sequential:
                    cell.functions[pin.group(1)] = parse_function(function.group(1))
            cells[name] = cell
    return cells


# Netlist reading
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}

    def drivers(self, library):
        result = {}
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) == "output" and net is not None:
                    result[net] = (name, pin)
        return result

    def loads(self, library):
        result = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) == "input" and net is not None:
                    result[net].append((name, pin))
        return result


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(2)
    for declaration in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        direction, _, high, low, names = declaration.groups()
        for name in names.split(","):
            name = clean(name)
            if high is None:
                netlist.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        name = clean(name)
        cell = library.get(master)
        if cell is None:
            raise SystemExit(f"eco_patch: {path}: no library cell {master}")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            pin, value = connection.groups()
            if value.startswith("{"):
                bits = [clean(item) for item in re.findall(r"\\\S+|[\w\[\]']+", value[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif value == "":
                pins[pin] = None
            else:
                pins[pin] = net_name(clean(value))
        netlist.instances[name] = (master, pins)
    return netlist


def net_name(value):
    if re.fullmatch(r"1'b[01]", value):
        return "const" + value[-1]
    return value


def odb_name(name):
    # The layout database keeps the brackets of a flattened name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return name.split("$")[0]


# Simulation
def draw(name):
    # Draw blocks of values at several biases, so that long carries and wide
    # gates also see their rare cases
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, (count, joint) in enumerate(BIASES):
        block = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            if joint == "or":
                block |= generator.getrandbits(BLOCK)
            else:
                block &= generator.getrandbits(BLOCK)
        value |= block << (index * BLOCK)
    return value


class Simulation:
    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.library = library
        self.values = {"const0": 0, "const1": MASK}
        self.sources = {}
        self.label = label
        self.compiled = {}

    def source(self, net, key):
        self.sources[net] = key
        self.values[net] = draw(key)

    def run(self):
        netlist = self.netlist
        library = self.library
        for port, direction in netlist.ports.items():
            if direction == "input":
                base = port.split("[")[0]
                if base in HELD_INPUTS:
                    self.values[port] = MASK if HELD_INPUTS[base] else 0
                    self.sources[port] = "held " + port
                else:
                    self.source(port, "port " + port)
        combinational = []
        for name, (master, pins) in netlist.instances.items():
            cell = library[master]
            outputs = [pin for pin in pins if cell.directions.get(pin.split("[")[0]) == "output"]
            if cell.sequential:
                for pin in outputs:
                    if pins[pin] is not None:
                        self.source(pins[pin], f"register {register_key(name)} {pin}")
            elif cell.clock_gate or master.startswith("RM_"):
                for pin in outputs:
                    if pins[pin] is not None:
                        self.source(pins[pin], f"block {name} {pin}")
            elif cell.functions:
                combinational.append(name)
        drivers = {}
        for name in combinational:
            master, pins = netlist.instances[name]
            for pin in self.library[master].functions:
                if pins.get(pin) is not None:
                    drivers[pins[pin]] = name
        order = []
        state = {}
        for root in combinational:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SystemExit(f"eco_patch: {self.label}: combinational loop at {name}")
                state[name] = 1
                stack.append((name, True))
                master, pins = netlist.instances[name]
                cell = library[master]
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "input" and net in drivers and state.get(drivers[net]) != 2:
                        stack.append((drivers[net], False))
        for name in order:
            master, pins = netlist.instances[name]
            cell = library[master]
            inputs = {}
            for pin, net in pins.items():
                if cell.directions.get(pin) == "input":
                    if net is None:
                        raise SystemExit(f"eco_patch: {self.label}: {name}/{pin} is open")
                    if net not in self.values:
                        raise SystemExit(f"eco_patch: {self.label}: {name}/{pin} reads {net}, which nothing drives")
                    inputs[pin] = self.values[net]
            for pin, expression in cell.functions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                function = self.compiled.get((master, pin))
                if function is None:
                    function = eval(f"lambda v, M: {expression}")
                    self.compiled[(master, pin)] = function
                self.values[net] = function(inputs, MASK) & MASK
        self.drivers = drivers
        self.order = order
        log(f"{self.label}: {len(order)} gates evaluated over {WIDTH} random states")


def endpoints(netlist, library):
    # Register data and reset pins, block inputs, clock-gate enables and outputs
    result = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library[master]
        if cell.sequential:
            for pin in ("D", "RESET_B"):
                if pin in pins:
                    result[f"register {register_key(name)} {pin}"] = pins[pin]
        elif cell.clock_gate or master.startswith("RM_"):
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) == "input" and "CLK" not in pin:
                    result[f"block {name} {pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith(SCAN_OUTPUT):
            result[f"port {port}"] = port
    return result


def lively(value):
    ones = bin(value).count("1")
    return WIDTH // 32 <= ones <= WIDTH - WIDTH // 32


def main():
    parser = argparse.ArgumentParser(description="Find the logic that a new netlist changes in a layout's netlist.")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--prefix", default="eco_")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    log(f"read {len(library)} library cells")
    layout = read_netlist(arguments.layout, library)
    new = read_netlist(arguments.new, library)
    log(f"layout {len(layout.instances)} instances, new {len(new.instances)} instances")

    # Simulate both netlists from the same register, port and block values
    layout_simulation = Simulation(layout, library, "layout")
    layout_simulation.run()
    new_simulation = Simulation(new, library, "new")
    new_simulation.run()

    # Compare every endpoint
    layout_ends = endpoints(layout, library)
    new_ends = endpoints(new, library)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key not in layout_ends:
            added.append(key)
        elif new_simulation.values[net] != layout_simulation.values[layout_ends[key]]:
            changed.append(key)
    missing = sorted(set(layout_ends) - set(new_ends))

    # Take every input that a new register reaches as changed too
    # Random values can miss a rare difference, such as a long carry out of a
    # new bit, so whatever depends on a new register is rebuilt whole.
    added_keys = {key.split()[1] for key in added if key.startswith("register ")}
    tainted = {net for net, key in new_simulation.sources.items()
               if key.startswith("register ") and key.split()[1] in added_keys}
    for name in new_simulation.order:
        master, pins = new.instances[name]
        cell = library[master]
        if any(net in tainted for pin, net in pins.items() if cell.directions.get(pin) == "input"):
            tainted.update(pins[pin] for pin in cell.functions if pins.get(pin) is not None)
    for key in sorted(set(new_ends) & set(layout_ends)):
        if key not in changed and new_ends[key] in tainted:
            changed.append(key)
            log(f"  {key} taken as changed, as it depends on a new register")
    for key in changed + added:
        log(f"  changed {key}" if key in changed else f"  new {key}")
    if missing:
        for key in missing:
            log(f"  gone {key}")
        raise SystemExit("eco_patch: the new netlist lacks endpoints of the layout; the patch takes no removals")

    # Index the layout's nets by their values
    layout_drivers = layout.drivers(library)
    by_value = {}
    rank = {}
    for net, value in layout_simulation.values.items():
        if net in ("const0", "const1") or not lively(value):
            continue
        driver = layout_drivers.get(net)
        if driver is None:
            score = 3
        else:
            master = layout.instances[driver[0]][0]
            # Prefer a tree's root to its buffers, inverter pairs and delay cells
            score = 2 if master.startswith("sg13g2_dlygate") else 1 if master.startswith(("sg13g2_buf", "sg13g2_inv")) else 0
        if value not in by_value or score < rank[value]:
            by_value[value] = net
            rank[value] = score

    # Map the new netlist's sources onto the layout
    layout_sources = {key: net for net, key in layout_simulation.sources.items()}
    new_registers = {register_key(name): name for name, (master, _) in new.instances.items()
                     if library[master].sequential}
    layout_registers = {register_key(name): name for name, (master, _) in layout.instances.items()
                        if library[master].sequential}
    added_registers = sorted(key for key in new_registers if key not in layout_registers)

    new_drivers = new.drivers(library)
    cells = {}
    net_map = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"{arguments.prefix}net_{counter[0]}"

    def resolve(net):
        # Give the layout net for a net of the new netlist, adding cells where needed
        if net in net_map:
            return net_map[net]
        if net in ("const0", "const1"):
            raise SystemExit(f"eco_patch: a constant {net} in the new netlist needs a tie cell")
        key = new_simulation.sources.get(net)
        if key is not None:
            if key.startswith("register "):
                register = key.split()[1]
                if register in layout_registers:
                    master, pins = layout.instances[layout_registers[register]]
                    mapped = pins[key.split()[2]]
                else:
                    mapped = register_net(register)
            elif key.startswith("held "):
                mapped = layout_sources.get(key) or key.split()[1]
            else:
                mapped = layout_sources.get(key)
                if mapped is None:
                    raise SystemExit(f"eco_patch: the layout has no source {key}")
            value = new_simulation.values[net]
            if key.startswith(("port ", "block ")) and value in by_value:
                mapped = by_value[value]
            net_map[net] = mapped
            return mapped
        value = new_simulation.values[net]
        if value in by_value and net not in tainted:
            net_map[net] = by_value[value]
            return by_value[value]
        driver, pin = new_drivers[net]
        master, pins = new.instances[driver]
        name = arguments.prefix + driver.strip("_")
        mapped = new_net()
        # Give each reader of a constant its own tie cell, next to it
        if master.startswith("sg13g2_tie"):
            name = f"{arguments.prefix}tie_{mapped.rsplit('_', 1)[1]}"
            cells[name] = {"master": master, "pins": {pin: mapped}}
            return mapped
        net_map[net] = mapped
        connections = {}
        for cell_pin, cell_net in pins.items():
            direction = library[master].directions.get(cell_pin)
            if direction == "output":
                connections[cell_pin] = mapped if cell_pin == pin else None
        for cell_pin, cell_net in pins.items():
            if library[master].directions.get(cell_pin) == "input":
                connections[cell_pin] = resolve(cell_net)
        cells[name] = {"master": master, "pins": connections}
        return mapped

    def register_net(register):
        return odb_name(register)

    # Rewire the changed endpoints
    reconnect = []
    for key in changed:
        kind, *rest = key.split()
        target = resolve(new_ends[key])
        if kind == "register":
            register, pin = rest
            if layout.instances[layout_registers[register]][1][pin] == target:
                continue
            reconnect.append({"instance": layout_registers[register], "pin": pin, "net": target})
        elif kind == "block":
            reconnect.append({"instance": rest[0], "pin": rest[1], "net": target})
        else:
            raise SystemExit(f"eco_patch: output {rest[0]} changed; the patch does not drive ports")

    # Add the new registers as scan flops
    registers = []
    for register in added_registers:
        name = new_registers[register]
        master, pins = new.instances[name]
        clock = pins["CLK"]
        clock_key = new_simulation.sources.get(clock)
        if clock_key is None:
            if clock in new.ports:
                clock_key = "port " + clock
            else:
                raise SystemExit(f"eco_patch: new register {register} has an unknown clock {clock}")
        registers.append({
            "name": odb_name(name),
            "master": FLOP_MASTER,
            "D": resolve(pins["D"]),
            "RESET_B": resolve(pins["RESET_B"]),
            "Q": register_net(register),
            "clock": clock_key,
        })

    # Sweep what the rewiring leaves without a reader
    loads = layout.loads(library)
    for item in reconnect:
        master, pins = layout.instances[item["instance"]]
        old = pins[item["pin"]]
        loads[old] = [load for load in loads[old] if load != (item["instance"], item["pin"])]
    for cell in cells.values():
        for pin, net in cell["pins"].items():
            if library[cell["master"]].directions.get(pin) == "input":
                loads[net].append(("new", pin))
    for register in registers:
        for pin in ("D", "RESET_B"):
            loads[register[pin]].append(("new", pin))
    output_ports = {port for port, direction in layout.ports.items() if direction == "output"}
    removed = set()
    candidates = [layout_drivers[item_net][0] for item_net in
                  {layout.instances[item["instance"]][1][item["pin"]] for item in reconnect} if item_net in layout_drivers]
    while candidates:
        name = candidates.pop()
        if name in removed:
            continue
        master, pins = layout.instances[name]
        cell = library[master]
        if cell.sequential or cell.clock_gate or master.startswith("RM_") or not cell.functions:
            continue
        outputs = [net for pin, net in pins.items() if cell.directions.get(pin) == "output" and net is not None]
        if any(loads.get(net) or net in output_ports for net in outputs):
            continue
        removed.add(name)
        for pin, net in pins.items():
            if cell.directions.get(pin) == "input" and net is not None:
                loads[net] = [load for load in loads[net] if load != (name, pin)]
                if net in layout_drivers:
                    candidates.append(layout_drivers[net][0])

    patch = {
        "changed": changed,
        "added_registers": registers,
        "cells": cells,
        "reconnect": reconnect,
        "removed": sorted(removed),
    }
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")
    masters = defaultdict(int)
    for cell in cells.values():
        masters[cell["master"]] += 1
    log(f"{len(cells)} cells to add, {len(registers)} registers to add, {len(reconnect)} pins to rewire, "
        f"{len(removed)} cells to remove")
    log("added cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
