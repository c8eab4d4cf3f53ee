#!/usr/bin/env python3
# Gate enable edits for the release 2.5 ECO
import argparse
import json
import math
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_slgcp", "sg13g2_dl", "RM_")
WIDTH = 1024
INVERTER_SHARE_UM = 150.0
MASK = (1 << WIDTH) - 1


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Read the netlist's instances and nets
def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net.startswith("{") or not net:
                continue
            if pin in OUTPUT_PINS or master.startswith("RM_") and "DOUT" in pin:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        fail(f"{path}: no instances read")
    print(f"eco_edits: read {len(instances)} instances from {path}")
    return instances, drivers, loads


# Read each cell's output function from the Liberty file
def read_functions(path):
    text = Path(path).read_text()
    functions = {}
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = cell_match.group(1)
        start = cell_match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            pin, pin_body = pin_match.groups()
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if function and direction and direction.group(1) == "output":
                functions[cell] = (pin, function.group(1))
    print(f"eco_edits: read the functions of {len(functions)} cells from {path}")
    return functions


# Evaluate a Liberty function on bit vectors
def evaluate(function, values):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    for name in sorted(values, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"values['{name}']", expression)
    return eval(expression, {"__builtins__": {}}, {"values": values}) & MASK


# Draw random bits in chunks of different biases, so that wide ORs and ANDs see both values
def biased_bits():
    chunk = WIDTH // 8
    value = 0
    for index, ands in enumerate((-4, -2, -1, 0, 0, 1, 2, 4)):
        bits = random.getrandbits(chunk)
        for _ in range(abs(ands)):
            extra = random.getrandbits(chunk)
            bits = bits & extra if ands > 0 else bits | extra
        value |= bits << (index * chunk)
    return value


class Netlist:
    def __init__(self, instances, drivers, loads, functions):
        self.instances = instances
        self.drivers = drivers
        self.loads = loads
        self.functions = functions

    def is_sequential(self, instance):
        return self.instances[instance][0].startswith(SEQUENTIAL)

    def inputs(self, instance):
        master, pins = self.instances[instance]
        return {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}

    def output_net(self, instance):
        master, pins = self.instances[instance]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        return outputs[0] if outputs else None

    # Follow buffers and inverters back to the net that they copy
    def root(self, net):
        polarity = 0
        while net in self.drivers:
            instance, pin = self.drivers[net]
            master = self.instances[instance][0]
            if master.startswith(("sg13g2_buf", "sg13g2_dly")):
                net = self.inputs(instance)["A"]
            elif master.startswith("sg13g2_inv"):
                net = self.inputs(instance)["A"]
                polarity ^= 1
            else:
                break
        return net, polarity

    # List the combinational cells behind a net, up to registers, ports, ties and memories
    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if not driver or driver[0] in seen:
                continue
            instance = driver[0]
            master = self.instances[instance][0]
            if self.is_sequential(instance) or "tie" in master:
                continue
            seen.add(instance)
            cells.append(instance)
            stack.extend(self.inputs(instance).values())
        return cells

    # Simulate a net with random leaves, replacing some nets by given values
    def simulate(self, net, leaves, overrides, memo):
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        driver = self.drivers.get(net)
        if driver and not self.is_sequential(driver[0]):
            instance = driver[0]
            master = self.instances[instance][0]
            if master == "sg13g2_tiehi":
                value = MASK
            elif master == "sg13g2_tielo":
                value = 0
            else:
                if master not in self.functions:
                    fail(f"no function for {master} ({instance})")
                values = {pin: self.simulate(input_net, leaves, overrides, memo)
                          for pin, input_net in self.inputs(instance).items()}
                value = evaluate(self.functions[master][1], values)
        else:
            if net not in leaves:
                leaves[net] = biased_bits()
            value = leaves[net]
        memo[net] = value
        return value


# Read the cells' places from the DEF
def read_places(path):
    places = {}
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    text = Path(path).read_text()
    unit_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if unit_match:
        units = int(unit_match.group(1))
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    for match in pattern.finditer(text, start, end):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    print(f"eco_edits: read {len(places)} places from {path}")
    return places


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Derive the ECO's edits that shut every clock gate in reset.")
    parser.add_argument("--netlist", required=True, help="the release layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the release layout's DEF, for places")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--gates", type=int, default=64, help="number of clock gates expected")
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--chains", required=True, help="the release layout's scan chains")
    parser.add_argument("--chains-out", required=True, help="the chains with the new register stitched in")
    arguments = parser.parse_args()
    random.seed(25)

    try:
        netlist = Netlist(*read_netlist(arguments.netlist), read_functions(arguments.liberty))
        places = read_places(arguments.def_file)
        edits = derive(netlist, places, arguments.gates)
    except Failure as failure:
        print(f"eco_edits: FAIL {failure}")
        return 1
    Path(arguments.out).write_text(json.dumps(edits, indent=2) + "\n")
    print(f"eco_edits: wrote {arguments.out}")

    # Stitch the new register into its chain after the synchronizer's last stage
    chains = json.loads(Path(arguments.chains).read_text())
    insert = edits["scan_insert"]
    found = [chain for chain in chains["chains"] if insert["after"] in chain["flops"]]
    if len(found) != 1:
        print(f"eco_edits: FAIL {insert['after']} lies in {len(found)} chains, not 1")
        return 1
    chain = found[0]
    chain["flops"].insert(chain["flops"].index(insert["after"]) + 1, insert["insert"])
    chain["length"] = len(chain["flops"])
    Path(arguments.chains_out).write_text(json.dumps(chains, indent=2) + "\n")
    print(f"eco_edits: chain {chain['index']} now holds {chain['length']} flops; wrote {arguments.chains_out}")
    print("eco_edits: PASS")
    return 0


def derive(netlist, places, gate_count):
    instances = netlist.instances
    loads = netlist.loads

    def place_of(instance):
        name = plain(instance)
        if name not in places:
            fail(f"{name} has no place in the DEF")
        return places[name]

    # Find the clock gates, the reset synchronizer and init_done
    gates = sorted(name for name, (master, pins) in instances.items() if master.startswith("sg13g2_slgcp"))
    if len(gates) != gate_count:
        fail(f"{len(gates)} clock gates found, {gate_count} expected")
    muxes = [name for name, (master, pins) in instances.items()
             if master.startswith("sg13g2_mux2") and pins.get("S") == "test_mode"
             and netlist.drivers.get(pins.get("A0"), ("",))[0].startswith("\\u_core_reset.release_stages[1]")]
    if len(muxes) != 1:
        fail(f"{len(muxes)} core reset bypass multiplexers found, 1 expected")
    bypass = muxes[0]
    synchronized = netlist.output_net(bypass)
    last_stage = netlist.drivers[instances[bypass][1]["A0"]][0]
    init_flops = [name for name in instances if plain(name).startswith("u_column_intake.init_done$")]
    if len(init_flops) != 1:
        fail(f"{len(init_flops)} init_done registers found, 1 expected")
    init_root = netlist.output_net(init_flops[0])
    tree_roots = loads.get(synchronized, [])
    if not tree_roots:
        fail(f"the synchronized reset {synchronized} drives nothing")
    print(f"eco_edits: synchronized reset {synchronized} from {plain(bypass)}, last stage {plain(last_stage)}, "
          f"{len(tree_roots)} tree root(s), init_done {init_root}")

    def family(net):
        root, polarity = netlist.root(net)
        if root == synchronized:
            return "reset", polarity
        if root == init_root:
            return "init", polarity
        return None, polarity

    cone_cells = {gate: netlist.cone(instances[gate][1]["GATE"]) for gate in gates}
    all_cone = set().union(*cone_cells.values())

    connections = {}
    new_cells = []
    notes = []

    def connect(instance, pin, net, reason):
        connections[(instance, pin)] = (net, reason)

    def add_cell(name, master, pins, near, reason):
        new_cells.append({"name": name, "master": master, "pins": dict(pins),
                          "near_um": [round(near[0], 2), round(near[1], 2)], "reason": reason})

    # List the constant nets: tie cells and the buffers and inverters that copy them
    constants = {0: [], 1: []}
    for net, (instance, pin) in netlist.drivers.items():
        root, polarity = netlist.root(net)
        driver = netlist.drivers.get(root)
        if driver and instances[driver[0]][0] in ("sg13g2_tielo", "sg13g2_tiehi"):
            value = (instances[driver[0]][0] == "sg13g2_tiehi") ^ polarity
            constants[int(value)].append(net)
    added_loads = {}

    def load_count(net):
        return len(loads.get(net, [])) + added_loads.get(net, 0)

    def reach(net, point):
        pins = [netlist.drivers[net][0]] + [load[0] for load in loads.get(net, [])]
        return min(math.dist(place_of(pin), point) for pin in pins if plain(pin) in places)

    def nearest(nets, point, limit):
        usable = [net for net in nets if load_count(net) < limit]
        if not usable:
            fail("no net left with a free load")
        best = min(usable, key=lambda net: reach(net, point))
        added_loads[best] = added_loads.get(best, 0) + 1
        return best, reach(best, point)

    # Release the core one edge after the synchronizer
    stage_pins = instances[last_stage][1]
    stage_place = place_of(last_stage)
    released = "u_core_reset.g_sweep.released"
    successors = [load for load in loads.get(netlist.output_net(last_stage), []) if load[1] == "SCD"]
    if len(successors) != 1:
        fail(f"{len(successors)} scan successors of {plain(last_stage)}, 1 expected")
    successor = successors[0][0]
    clock_leaves = [net for net, (instance, pin) in netlist.drivers.items()
                    if net.startswith("clknet_leaf_") and net.endswith("_clk")]
    clock_net, clock_distance = nearest(clock_leaves, stage_place, 8)
    one_net, one_distance = nearest(constants[1], stage_place, 8)
    add_cell(released + "$_DFF_PP0_", "sg13g2_sdfrbpq_2",
             {"CLK": clock_net, "RESET_B": synchronized, "D": one_net, "SCD": netlist.output_net(last_stage),
              "SCE": instances[successor][1]["SCE"], "Q": released},
             stage_place, f"releases the core one edge after the synchronizer; clock leaf {clock_net} "
             f"{clock_distance:.1f} um away, D from constant net {one_net} {one_distance:.1f} um away")
    connect(successor, "SCD", released, f"scan chain runs through the new register after {plain(last_stage)}")
    core = "eco_core_rst_n"
    add_cell("eco_core_reset_mux", "sg13g2_mux2_2",
             {"A0": released, "A1": instances[bypass][1]["A1"], "S": instances[bypass][1]["S"], "X": core},
             place_of(bypass), "bypasses the new register in test mode, as the synchronizer is bypassed")
    for instance, pin in tree_roots:
        connect(instance, pin, core, "the reset tree takes the core reset one edge later")
    # Keep the crossing's core side on the synchronizer's own release
    # Its registers leave reset one edge ahead of the core, as in the release,
    # so that a status request after a release starts at the same edge. A tree
    # buffer that feeds only them takes the synchronized reset, and each other
    # clear pin takes it itself.
    crossing_pins = [(name, "RESET_B") for name, (master, pins) in instances.items()
                     if plain(name).startswith("u_control_crossing.") and "RESET_B" in pins
                     and family(pins["RESET_B"]) == ("reset", 0)]
    if not crossing_pins:
        fail("no register of the crossing's core side found on the core reset")
    crossing_set = set(crossing_pins)
    crossing_reset = "eco_crossing_rst_n"
    crossing_point = (sum(place_of(instance)[0] for instance, pin in crossing_pins) / len(crossing_pins),
                      sum(place_of(instance)[1] for instance, pin in crossing_pins) / len(crossing_pins))
    add_cell("eco_crossing_reset_buffer", "sg13g2_buf_4", {"A": synchronized, "X": crossing_reset},
             crossing_point, "drives the crossing's clear pins, so that the register that releases the core keeps "
             "the synchronized reset unbuffered and the reset's path to the outputs stays short")
    by_net = {}
    for instance, pin in crossing_pins:
        by_net.setdefault(instances[instance][1][pin], []).append((instance, pin))
    for net, pins in sorted(by_net.items()):
        driver = netlist.drivers.get(net, (None,))[0]
        master = instances[driver][0] if driver else ""
        if set(loads.get(net, [])) <= crossing_set and master.startswith("sg13g2_buf"):
            connect(driver, "A", crossing_reset, "tree buffer that clears only the crossing's core side")
        else:
            for instance, pin in pins:
                connect(instance, pin, crossing_reset, "the crossing's core side leaves reset with the synchronizer")
    notes.append(f"{len(crossing_pins)} clear pins of the crossing's core side stay on the synchronized reset")
    sweep_n = "eco_reset_sweep_n"
    add_cell("eco_reset_sweep_cell", "sg13g2_nand2b_2", {"A_N": core, "B": synchronized, "Y": sweep_n},
             place_of(bypass), "the sweep: synchronized reset released while the core reset is still asserted")

    # Turn the enables' inverted reset into the sweep at its roots
    inverted_roots = []
    for net, polarity in ((net, family(net)) for net in netlist.drivers):
        if polarity != ("reset", 1):
            continue
        instance = netlist.drivers[net][0]
        source = netlist.inputs(instance).get("A")
        if family(source) == ("reset", 0):
            inverted_roots.append(instance)
    inverted_nets = [net for net in netlist.drivers if family(net) == ("reset", 1)]
    for net in inverted_nets:
        for instance, pin in loads.get(net, []):
            if family(netlist.output_net(instance))[0] is None and instance not in all_cone and instance not in gates:
                fail(f"{plain(instance)}/{pin} reads the inverted reset outside the enables")
    for instance in inverted_roots:
        connect(instance, "A", sweep_n, "the enables' inverted reset becomes the sweep")
    notes.append(f"{len(inverted_roots)} inverted reset roots ({', '.join(plain(i) for i in inverted_roots)}) "
                 f"feed only enables and now carry the sweep")

    # Give the enables that read the reset itself the inverted sweep, from local inverters
    positive = []
    for cell in sorted(all_cone):
        if family(netlist.output_net(cell))[0]:
            continue
        for pin, net in netlist.inputs(cell).items():
            if family(net) == ("reset", 0):
                positive.append((cell, pin))
    clusters = []
    for cell, pin in positive:
        point = place_of(cell)
        for cluster in clusters:
            if math.dist(cluster["near"], point) <= INVERTER_SHARE_UM and len(cluster["pins"]) < 4:
                cluster["pins"].append((cell, pin))
                break
        else:
            clusters.append({"near": point, "pins": [(cell, pin)]})
    for index, cluster in enumerate(clusters):
        source, distance = nearest(inverted_nets, cluster["near"], 7)
        output = f"eco_reset_sweep_n_{index}"
        add_cell(f"eco_reset_sweep_inverter_{index}", "sg13g2_inv_2", {"A": source, "Y": output}, cluster["near"],
                 f"inverts the sweep from {source} ({distance:.1f} um away) for enables that read the reset itself")
        for cell, pin in cluster["pins"]:
            connect(cell, pin, output, "reads the inverted sweep in place of the reset")

    # Make the init term wait for the release, with the sweep
    init_term = "eco_init_term"
    old_terms = []
    for cell in sorted(all_cone):
        inputs = netlist.inputs(cell)
        kinds = sorted(family(net)[0] or "" for net in inputs.values())
        if kinds == ["init", "reset"]:
            old_terms.append(cell)
    if len(old_terms) != 1:
        fail(f"{len(old_terms)} cells compute the old init term, 1 expected")
    old_term = old_terms[0]
    term_point = place_of(old_term)
    init_inputs = [net for net in netlist.inputs(old_term).values() if family(net)[0] == "init"]
    core_net, core_distance = nearest([net for net in netlist.drivers if family(net) == ("reset", 0)
                                       and net != synchronized], term_point, 7)
    sweep_net, sweep_distance = nearest(inverted_nets, term_point, 7)
    add_cell("eco_init_term_cell", "sg13g2_a21o_2",
             {"A1": core_net, "A2": init_inputs[0], "B1": sweep_net, "X": init_term}, term_point,
             f"init term rst_n && !init_done, or the sweep; core reset from {core_net} ({core_distance:.1f} um), "
             f"sweep from {sweep_net} ({sweep_distance:.1f} um)")
    if family(init_inputs[0]) != ("init", 1):
        fail(f"{plain(old_term)} reads init_done without inversion")
    enable_only = set()
    changed = True
    while changed:
        changed = False
        for cell in all_cone - enable_only:
            net_loads = loads.get(netlist.output_net(cell), [])
            if net_loads and all((load in {(gate, "GATE") for gate in gates}) or load[0] in enable_only
                                 for load in net_loads):
                enable_only.add(cell)
                changed = True
    for load in loads.get(netlist.output_net(old_term), []):
        if load[0] in gates or load[0] in enable_only:
            connect(load[0], load[1], init_term, f"old init term of {plain(old_term)}")

    # Simulate the new design's enables against their targets
    random.seed(25)
    leaves = {}
    memo_release = {}
    release_leaf = biased_bits()
    synchronized_value = netlist.simulate(synchronized, leaves, {}, memo_release)
    port_value = netlist.simulate(instances[bypass][1]["A1"], leaves, {}, memo_release)
    test_value = netlist.simulate(instances[bypass][1]["S"], leaves, {}, memo_release)
    init_value = netlist.simulate(init_root, leaves, {}, memo_release)
    core_value = (test_value & port_value | ~test_value & release_leaf) & MASK
    sweep_value = synchronized_value & ~core_value & MASK
    target_overrides = {synchronized: ~sweep_value & MASK, init_root: (init_value | ~core_value) & MASK}
    memo_target = {}
    targets = {gate: netlist.simulate(instances[gate][1]["GATE"], leaves, target_overrides, memo_target)
               for gate in gates}
    drivers_new = {}
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers_new[net] = cell

    def edited(net, memo):
        if net in memo:
            return memo[net]
        if net == released:
            result = release_leaf
        elif net in drivers_new:
            cell = drivers_new[net]
            values = {pin: edited(source, memo) for pin, source in cell["pins"].items() if pin not in OUTPUT_PINS}
            result = evaluate(netlist.functions[cell["master"]][1], values)
        else:
            driver = netlist.drivers.get(net)
            if driver and not netlist.is_sequential(driver[0]) and "tie" not in instances[driver[0]][0]:
                instance = driver[0]
                values = {}
                for pin, input_net in netlist.inputs(instance).items():
                    source = connections.get((instance, pin), (input_net,))[0]
                    values[pin] = edited(source, memo)
                result = evaluate(netlist.functions[instances[instance][0]][1], values)
            else:
                result = netlist.simulate(net, leaves, {}, memo_release)
        memo[net] = result
        return result

    def enable_of(gate):
        return edited(connections.get((gate, "GATE"), (instances[gate][1]["GATE"],))[0], {})

    pool = {}
    for cell in sorted(all_cone):
        net = netlist.output_net(cell)
        pool.setdefault(netlist.simulate(net, leaves, {}, memo_release), net)

    # Mend the enables whose shared logic still reads the old init term
    for gate in gates:
        if enable_of(gate) == targets[gate]:
            continue
        mended = False
        for cell in netlist.cone(instances[gate][1]["GATE"]):
            if mended or (cell not in enable_only and cell not in gates):
                continue
            for pin, net in netlist.inputs(cell).items():
                driver = netlist.drivers.get(connections.get((cell, pin), (net,))[0])
                if not driver or driver[0] in enable_only or netlist.is_sequential(driver[0]):
                    continue
                if not any(family(n)[0] == "init" for n in netlist.inputs(driver[0]).values()):
                    continue
                for other_net in netlist.inputs(driver[0]).values():
                    if family(other_net)[0] == "init":
                        continue
                    saved = connections.get((cell, pin))
                    connect(cell, pin, other_net, f"reads {plain(other_net)} past {plain(driver[0])}, whose init "
                            "term the enable already takes from the new one")
                    if enable_of(gate) == targets[gate]:
                        mended = True
                        break
                    if saved:
                        connections[(cell, pin)] = saved
                    else:
                        del connections[(cell, pin)]
                if mended:
                    break
        if not mended:
            # Rebuild an OR of the old inverted reset and shared logic as the new init term OR an existing net
            term_value = edited(init_term, {})
            for cell in netlist.cone(instances[gate][1]["GATE"]):
                inputs = netlist.inputs(cell)
                swept = [pin for pin, net in inputs.items() if family(net) == ("reset", 1)]
                if cell not in enable_only or len(swept) != 1 or len(inputs) != 2 \
                        or not instances[cell][0].startswith("sg13g2_or2"):
                    continue
                other = next(pin for pin in inputs if pin != swept[0])
                care = ~term_value & MASK
                matches = [net for signature, net in pool.items() if signature & care == targets[gate] & care]
                if not matches:
                    continue
                saved = dict(connections)
                connect(cell, swept[0], init_term, "the new init term with the sweep")
                connect(cell, other, matches[0], f"{plain(matches[0])} carries the enable's other terms")
                if enable_of(gate) == targets[gate]:
                    mended = True
                    break
                connections.clear()
                connections.update(saved)
        if not mended:
            fail(f"{plain(gate)}: no edit found that gives the target enable")
        notes.append(f"{plain(gate)} mended past shared logic")

    for gate in gates:
        if enable_of(gate) != targets[gate]:
            fail(f"{plain(gate)}: edited enable differs from its target")
    print(f"eco_edits: all {len(gates)} enables equal their targets over {WIDTH} random states")

    # Write the edits
    result = []
    for (cell, pin), (net, reason) in sorted(connections.items()):
        result.append({"instance": plain(cell), "pin": pin, "net": plain(net),
                       "old_net": plain(netlist.inputs(cell)[pin]), "reason": reason})
    for cell in new_cells:
        cell["pins"] = {pin: plain(net) for pin, net in cell["pins"].items()}
    dead = []
    moved_away = {}
    for cell, pin in connections:
        old_net = netlist.inputs(cell)[pin]
        moved_away[old_net] = moved_away.get(old_net, 0) + 1
    new_loads = {net for cell in new_cells for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS}
    for net, count in sorted(moved_away.items()):
        if len(loads.get(net, [])) == count and net in netlist.drivers and plain(net) not in new_loads:
            dead.append(plain(netlist.drivers[net][0]))
    print(f"eco_edits: {len(result)} pins reconnected, {len(new_cells)} new cells, {len(dead)} cells left without a load")
    for note in notes:
        print(f"eco_edits: {note}")
    for cell in new_cells:
        print(f"eco_edits: new {cell['master']} {cell['name']} near {cell['near_um']}: {cell['reason']}")
    for edit in result:
        print(f"eco_edits: {edit['instance']}/{edit['pin']}: {edit['old_net']} -> {edit['net']} ({edit['reason']})")
    for cell in dead:
        print(f"eco_edits: {cell} now drives nothing")
    chains_edit = {"after": plain(last_stage), "insert": released + "$_DFF_PP0_"}
    return {"connections": result, "new_cells": new_cells, "unloaded_cells": dead, "scan_insert": chains_edit}


if __name__ == "__main__":
    sys.exit(main())
