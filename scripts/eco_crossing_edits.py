#!/usr/bin/env python3
# Crossing load-term edits for the release 2.6 ECO
import argparse
import json
import re
import sys
from pathlib import Path

from eco_edits import Failure, fail, plain, read_netlist, read_places

AND_NOT = "sg13g2_nor2b_2"
AND = "sg13g2_and2_2"
FLOP = "sg13g2_sdfrbpq_2"
LEAF_FANOUT = 8
SCAN_PINS = {"SCD", "SCE"}
SIDES = {"config": "ring_clk", "status": "clk"}


def progress(message):
    print(f"eco_crossing_edits: {message}", flush=True)


def escaped(name):
    return "\\" + name


# Find the single driver of a named net
def driver_of(drivers, net, pin="Q"):
    found = drivers.get(escaped(net))
    if found is None:
        fail(f"no driver of {net}")
    if found[1] != pin:
        fail(f"{net} is driven by {plain(found[0])}/{found[1]}, not by a {pin} pin")
    return found[0]


def derive(instances, drivers, loads, places):
    new_cells = []
    connections = []

    def place_of(instance):
        name = plain(instance)
        if name not in places:
            fail(f"{name} has no place in the DEF")
        return places[name]

    def pins_of(instance):
        return instances[instance][1]

    def connect(instance, pin, net, reason):
        connections.append({"instance": plain(instance), "pin": pin, "net": plain(net),
                            "old_net": plain(pins_of(instance)[pin]), "reason": reason})

    def add_cell(name, master, pins, near, reason):
        new_cells.append({"name": name, "master": master, "pins": {pin: plain(net) for pin, net in pins.items()},
                          "near_um": [round(near[0], 2), round(near[1], 2)], "reason": reason})

    # Find the constant nets on the request synchronizers' clear pins
    # Each is traced back through buffers and inverters to a tie cell.
    def constant_of(net, depth=0):
        found = drivers.get(net)
        if found is None or depth > 16:
            return None
        master = instances[found[0]][0]
        if master.startswith("sg13g2_tiehi"):
            return 1
        if master.startswith("sg13g2_tielo"):
            return 0
        if master.startswith(("sg13g2_buf", "sg13g2_inv")):
            value = constant_of(pins_of(found[0])["A"], depth + 1)
            if value is None:
                return None
            return value if master.startswith("sg13g2_buf") else 1 - value
        return None

    for name in ("config", "status"):
        for stage in ("first_stage", "q"):
            net = pins_of(driver_of(drivers, f"u_control_crossing.u_{name}_req_sync.{stage}"))["RESET_B"]
            if constant_of(net) != 1:
                fail(f"the clear pin of u_{name}_req_sync.{stage} is on {plain(net)}, which is not held at 1")
    constants = [net for net, (cell, pin) in drivers.items()
                 if instances[cell][0].startswith(("sg13g2_tiehi", "sg13g2_buf", "sg13g2_inv")) and loads.get(net)
                 and constant_of(net) == 1]
    progress(f"{len(constants)} nets held at 1 by tie cells")
    added_loads = {}

    def nearest_constant(point):
        usable = [net for net in constants if len(loads.get(net, [])) + added_loads.get(net, 0) < LEAF_FANOUT]
        if not usable:
            fail("no net held at 1 has a free load")
        best = min(usable, key=lambda net: min(abs(place_of(cell)[0] - point[0]) + abs(place_of(cell)[1] - point[1])
                                               for cell, pin in loads[net] + [drivers[net]]))
        added_loads[best] = added_loads.get(best, 0) + 1
        return best

    for side, clock in SIDES.items():
        prefix = "u_control_crossing"
        request = f"{prefix}.{side}_req"
        armed_first = f"{prefix}.{side}_armed[0]"
        armed_second = f"{prefix}.{side}_armed[1]"
        first_stage = f"{prefix}.u_{side}_ack_sync.first_stage"
        last_stage = f"{prefix}.u_{side}_ack_sync.q"
        other_request = f"{prefix}.u_{side}_req_sync.q"

        # Find the handshake flops
        request_flop = driver_of(drivers, request)
        armed_flop = driver_of(drivers, armed_second)
        first_flop = driver_of(drivers, first_stage)
        last_flop = driver_of(drivers, last_stage)
        request_next = pins_of(request_flop)["D"]
        if plain(pins_of(armed_flop)["D"]) != armed_first:
            fail(f"{plain(armed_flop)}/D is on {plain(pins_of(armed_flop)['D'])}, not {armed_first}")
        if plain(pins_of(first_flop)["D"]) != other_request:
            fail(f"{plain(first_flop)}/D is on {plain(pins_of(first_flop)['D'])}, not {other_request}")
        if plain(pins_of(last_flop)["D"]) != first_stage:
            fail(f"{plain(last_flop)}/D is on {plain(pins_of(last_flop)['D'])}, not {first_stage}")
        for flop in (request_flop, armed_flop, first_flop, last_flop):
            clock_net = pins_of(flop).get("CLK", "")
            if clock not in clock_net:
                fail(f"{plain(flop)} is clocked by {clock_net}, not by a {clock} net")
        progress(f"{side}: request {plain(request_flop)} with next state {plain(request_next)}, "
                 f"armed {plain(armed_flop)}, acknowledge stages {plain(first_flop)} and {plain(last_flop)}")

        # Take the acknowledge synchronizer out of reset
        # Its clear pins move to the nearest net held at 1, as the request
        # synchronizers' are.
        for flop in (first_flop, last_flop):
            net = nearest_constant(place_of(flop))
            connect(flop, "RESET_B", net, f"the {side} acknowledge synchronizer has no reset")

        # Lower the second armed stage while a request is out
        armed_next = f"eco_{side}_armed_next"
        add_cell(f"eco_{side}_armed_gate", AND_NOT, {"A": request_next, "B_N": escaped(armed_first), "Y": armed_next},
                 place_of(armed_flop), f"the second {side} armed stage takes the first and no request")
        connect(armed_flop, "D", armed_next, f"the second {side} armed stage falls while a request is out")

    # Hold the core's copy to a request seen at two edges
    request_sync = "u_control_crossing.u_config_req_sync.q"
    sync_flop = driver_of(drivers, request_sync)
    sync_pins = pins_of(sync_flop)
    held = "u_control_crossing.config_req_held"
    copy = "eco_config_copy"
    copy_loads = [(cell, pin) for cell, pin in loads.get(escaped(request_sync), [])
                  if pin not in SCAN_PINS and "u_config_ack_sync.first_stage" not in cell]
    selects = []
    buffers = []
    for cell, pin in copy_loads:
        master = instances[cell][0]
        if master.startswith("sg13g2_mux2") and pin == "S":
            selects.append(cell)
        elif master.startswith("sg13g2_buf") and pin == "A":
            buffers.append(cell)
        else:
            fail(f"{request_sync} drives {plain(cell)}/{pin} ({master}), neither a copy select nor a buffer")

    # Follow the buffers to the copy's selects and the chain's next scan input
    scan_next = [(cell, pin) for cell, pin in loads.get(escaped(request_sync), []) if pin == "SCD"]
    pending = list(buffers)
    copy_selects = len(selects)
    while pending:
        buffer = pending.pop()
        for cell, pin in loads.get(pins_of(buffer)["X"], []):
            master = instances[cell][0]
            if pin == "SCD":
                scan_next.append((cell, pin))
            elif master.startswith("sg13g2_mux2") and pin == "S":
                copy_selects += 1
            elif master.startswith("sg13g2_buf") and pin == "A":
                pending.append(cell)
            else:
                fail(f"{plain(buffer)} drives {plain(cell)}/{pin} ({master}), neither a copy select nor a buffer")
    if copy_selects != 19 or len(scan_next) != 1:
        fail(f"{request_sync} reaches {copy_selects} copy selects and {len(scan_next)} scan inputs, not 19 and 1")
    progress(f"config: {request_sync} reaches the 19 copy selects through {len(selects)} direct pins and "
             f"{len(buffers)} buffers, and the chain's next scan input at {plain(scan_next[0][0])}")

    # Clock the new register from the nearest leaf of clk with a free load
    # The synchronizer's own leaf already drives the fanout limit.
    sync_place = place_of(sync_flop)

    def leaf_distance(net):
        return min(abs(place_of(cell)[0] - sync_place[0]) + abs(place_of(cell)[1] - sync_place[1])
                   for cell, pin in loads[net])

    leaves = [net for net in drivers if re.fullmatch(r"clknet_leaf_\d+_clk", net)
              and len(loads.get(net, [])) < LEAF_FANOUT]
    if not leaves:
        fail("no leaf of clk has a free load")
    leaf = min(leaves, key=leaf_distance)
    progress(f"config: the new register takes clock leaf {leaf}, {len(loads[leaf])} loads, "
             f"{leaf_distance(leaf):.1f} um from the synchronizer's last stage")

    add_cell(held + "$_DFF_P_", FLOP, {"CLK": leaf, "RESET_B": nearest_constant(sync_place),
                                       "D": escaped(request_sync), "SCD": escaped(request_sync),
                                       "SCE": sync_pins["SCE"], "Q": held},
             place_of(sync_flop), "holds the synchronized request one more edge, without reset like the synchronizers")
    add_cell("eco_config_copy_gate", AND, {"A": escaped(request_sync), "B": held, "X": copy},
             place_of(sync_flop), "the core copies while the request is seen at this edge and the last")
    for cell in selects + buffers:
        connect(cell, "S" if cell in selects else "A", copy, "the core's copy waits for a request seen at two edges")
    connect(scan_next[0][0], "SCD", held, "the new register follows the synchronizer's last stage in its chain")

    scan_insert = {"after": plain(sync_flop), "insert": held + "$_DFF_P_"}
    return {"connections": connections, "new_cells": new_cells, "unloaded_cells": [], "scan_insert": scan_insert}


def main():
    parser = argparse.ArgumentParser(description="Derive the ECO's edits of the crossings' load terms.")
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF, for places")
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--chains", required=True, help="the start layout's scan chains")
    parser.add_argument("--chains-out", required=True, help="the chains with the new register stitched in")
    arguments = parser.parse_args()

    try:
        instances, drivers, loads = read_netlist(arguments.netlist)
        places = read_places(arguments.def_file)
        edits = derive(instances, drivers, loads, places)
    except Failure as failure:
        progress(f"FAIL {failure}")
        return 1
    for cell in edits["new_cells"]:
        progress(f"new {cell['master']} {cell['name']} near {cell['near_um']}: {cell['reason']}")
    for edit in edits["connections"]:
        progress(f"{edit['instance']}/{edit['pin']}: {edit['old_net']} -> {edit['net']} ({edit['reason']})")
    Path(arguments.out).write_text(json.dumps(edits, indent=2) + "\n")
    progress(f"{len(edits['new_cells'])} new cells, {len(edits['connections'])} pins reconnected; wrote {arguments.out}")

    # Stitch the new register into its chain after the synchronizer's last stage
    chains = json.loads(Path(arguments.chains).read_text())
    insert = edits["scan_insert"]
    found = [chain for chain in chains["chains"] if insert["after"] in chain["flops"]]
    if len(found) != 1:
        progress(f"FAIL {insert['after']} lies in {len(found)} chains, not 1")
        return 1
    chain = found[0]
    chain["flops"].insert(chain["flops"].index(insert["after"]) + 1, insert["insert"])
    chain["length"] = len(chain["flops"])
    Path(arguments.chains_out).write_text(json.dumps(chains, indent=2) + "\n")
    progress(f"chain {chain['index']} now holds {chain['length']} flops; wrote {arguments.chains_out}")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
