#!/usr/bin/env python3
# Mutant miter

import argparse
import json
import math
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
MODELS = sorted((FORMAL / "models").glob("*.sv"))
FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff"}
KINDS = ("lost-reset", "stuck-0", "stuck-1", "inverted", "term-stuck-0", "term-stuck-1")
PROVED, DIFFERS, UNDECIDED = 0, 1, 2


def say(text):
    print(f"mutant_miter: {text}", flush=True)


def stop(text):
    say(f"UNDECIDED: {text}")
    sys.exit(UNDECIDED)


def module_name(path):
    match = re.search(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
    if not match:
        stop(f"no module in {path}")
    return match.group(1)


def design_files(module_file, top, design_file):
    design = json.loads(design_file.read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if path.resolve() == module_file.resolve():
            continue
        if re.search(rf"^\s*module\s+{top}\b", path.read_text(), re.MULTILINE):
            continue
        files.append(path)
    return files + [module_file] + MODELS


def run_logged(command, log, timeout=None, folder=ROOT):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout).returncode


# Elaborate the module alone
def elaborate(args, top, work):
    files = " ".join(str(path) for path in design_files(args.module_file, top, args.design))
    parameters = " ".join(f"-G {item}" for item in args.parameter)
    script = work / "elaborate.ys"
    script.write_text(
        f"read_slang {files} --top {top} {parameters}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "memory\n"
        "opt_clean\n"
        f"write_json {work / 'design.json'}\n")
    if run_logged(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s", str(script)], work / "elaborate.out") != 0:
        say(f"elaboration failed, see {work / 'elaborate.log'}")
        sys.exit(UNDECIDED)
    return json.loads((work / "design.json").read_text())["modules"][top]


def source_line_matches(cell, module_file, line):
    sources = cell.get("attributes", {}).get("src", "")
    return any(re.search(rf"(^|/){re.escape(module_file.name)}:{line}\.", part) for part in sources.split("|"))


def input_ports(cell):
    directions = cell.get("port_directions", {})
    return [port for port in cell["connections"] if directions.get(port, "input") == "input"]


# Find the columns of a term on its source line
def term_span(module_file, line, term):
    lines = module_file.read_text().splitlines()
    if not 0 < line <= len(lines):
        stop(f"no line {line} in {module_file.name}")
    text = lines[line - 1]
    columns = [index for index, character in enumerate(text) if not character.isspace()]
    packed = "".join(text[index] for index in columns)
    wanted = "".join(term.split())
    start = packed.find(wanted)
    if start < 0 or packed.find(wanted, start + 1) >= 0:
        stop(f"'{term}' does not occur exactly once on line {line}")
    first, last = columns[start] + 1, columns[start + len(wanted) - 1] + 2
    return first, last, text[first - 1:last - 1]


# Hold one term in the logic of a signal at a constant
# The list gives the term without spaces, so it is matched on the line with
# whitespace ignored. Only the cell whose source span is the term's own is
# mutated, which tells it apart from the same text in other instances.
def mutate_term(module, args):
    if not args.line or not args.term:
        stop(f"{args.kind} needs --line and --term")
    if args.register not in module["netnames"]:
        stop(f"no signal {args.register} in the elaborated module")
    first, last, source = term_span(args.module_file, args.line, args.term)
    span = re.compile(rf"(^|/){re.escape(args.module_file.name)}:{args.line}\.{first}-{args.line}\.{last}$")

    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                drivers.update((bit, name) for bit in bits if isinstance(bit, int))

    # Walk back through the signal's logic on the line
    pending = [bit for bit in module["netnames"][args.register]["bits"] if isinstance(bit, int)]
    seen, terms = set(), []
    while pending:
        name = drivers.get(pending.pop())
        if name is None or name in seen:
            continue
        seen.add(name)
        cell = module["cells"][name]
        if not source_line_matches(cell, args.module_file, args.line):
            continue
        if any(span.search(part) for part in cell["attributes"].get("src", "").split("|")):
            terms.append(name)
        for port in input_ports(cell):
            pending += [bit for bit in cell["connections"][port] if isinstance(bit, int)]
    if len(terms) != 1:
        stop(f"{len(terms)} cells for '{source}' in the logic of {args.register} on line {args.line}")
    term_bits = module["cells"][terms[0]]["connections"]["Y"]
    if len(term_bits) != 1:
        stop(f"'{source}' is {len(term_bits)} bits wide, not one")

    constant = args.kind[-1]
    readers = 0
    for name, cell in module["cells"].items():
        for port in input_ports(cell):
            bits = cell["connections"][port]
            if term_bits[0] in bits:
                cell["connections"][port] = [constant if bit == term_bits[0] else bit for bit in bits]
                readers += 1
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [constant if bit == term_bits[0] else bit for bit in port["bits"]]
    if readers == 0:
        stop(f"no reader of '{source}' ({terms[0]})")
    return [], (f"'{source}' stuck at {constant} in the logic of {args.register} on line {args.line}, "
                f"{readers} reader(s)")


# Apply the mutation to one copy
def mutate(module, args):
    if args.kind.startswith("term-"):
        return mutate_term(module, args)
    if args.register not in module["netnames"]:
        stop(f"no register {args.register} in the elaborated module")
    register_bits = [bit for bit in module["netnames"][args.register]["bits"] if isinstance(bit, int)]
    drivers = [name for name, cell in module["cells"].items()
               if cell["type"] in FLIP_FLOPS and set(cell["connections"]["Q"]) & set(register_bits)]
    if not drivers:
        stop(f"{args.register} is not driven by a flip-flop")

    if args.kind == "lost-reset":
        for name in drivers:
            cell = module["cells"][name]
            if cell["type"] not in ("$aldff", "$adff"):
                stop(f"{args.register} has no asynchronous reset ({cell['type']})")
            for port in ("AD", "ALOAD", "ARST"):
                cell["connections"].pop(port, None)
                cell.get("port_directions", {}).pop(port, None)
            for parameter in ("ALOAD_POLARITY", "ARST_POLARITY", "ARST_VALUE"):
                cell["parameters"].pop(parameter, None)
            cell["type"] = "$dff"
        return drivers, f"{args.register} is never reset"

    # Redirect the register's readers
    next_bit = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1
    replacement = {}
    if args.kind in ("stuck-0", "stuck-1"):
        replacement = {bit: args.kind[-1] for bit in register_bits}
    else:
        inverted = list(range(next_bit, next_bit + len(register_bits)))
        replacement = dict(zip(register_bits, inverted))
        width = len(register_bits)
        module["cells"]["mutant_inversion"] = {
            "hide_name": 0, "type": "$not", "attributes": {},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": register_bits, "Y": inverted}}
        module["netnames"]["mutant_inverted"] = {"hide_name": 0, "bits": inverted, "attributes": {}}
    readers = 0
    for name, cell in module["cells"].items():
        if name == "mutant_inversion":
            continue
        if args.line and not source_line_matches(cell, args.module_file, args.line):
            continue
        for port in input_ports(cell):
            bits = cell["connections"][port]
            if any(bit in replacement for bit in bits):
                cell["connections"][port] = [replacement.get(bit, bit) for bit in bits]
                readers += 1
    if not args.line:
        for port in module["ports"].values():
            if port["direction"] == "output":
                port["bits"] = [replacement.get(bit, bit) for bit in port["bits"]]
    if readers == 0:
        stop(f"no reader of {args.register}" + (f" on line {args.line}" if args.line else ""))
    where = f" on line {args.line}" if args.line else ""
    change = {"stuck-0": "stuck at 0", "stuck-1": "stuck at 1", "inverted": "inverted"}[args.kind]
    return [], f"{args.register} {change} in {readers} reader(s){where}"


def renumber(module, offset, shared):
    def move(bit):
        if not isinstance(bit, int):
            return bit
        return shared.get(bit, bit + offset)
    cells = {}
    for name, cell in module["cells"].items():
        copy = json.loads(json.dumps(cell))
        copy["connections"] = {port: [move(bit) for bit in bits] for port, bits in cell["connections"].items()}
        cells[name] = copy
    netnames = {name: {**net, "bits": [move(bit) for bit in net["bits"]]} for name, net in module["netnames"].items()}
    ports = {name: {**port, "bits": [move(bit) for bit in port["bits"]]} for name, port in module["ports"].items()}
    return cells, netnames, ports


# Join the two copies with shared inputs and the same start state
def build_core(original, mutant, unpaired, share_memories):
    top = max(bit for net in original["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    top = max(top, max(bit for net in mutant["netnames"].values() for bit in net["bits"] if isinstance(bit, int)))
    offset = top + 1
    inputs = {name: port for name, port in original["ports"].items() if port["direction"] == "input"}
    shared = {}
    for name, port in inputs.items():
        for mine, theirs in zip(mutant["ports"][name]["bits"], port["bits"]):
            if isinstance(mine, int):
                shared[mine] = theirs
    original_cells, original_nets, original_ports = renumber(original, 0, {})
    mutant_cells, mutant_nets, mutant_ports = renumber(mutant, offset, shared)

    # Share each memory word while both copies would write it alike
    # A word of the mutant reads the original's word, and an assertion checks in
    # every step that both copies give the word the same next value. Up to the
    # first step at which they differ the shared word is exact, so a proof is
    # sound, and the model no longer doubles the memory.
    shared_words = []
    if share_memories:
        moved = {}
        for name, cell in original_cells.items():
            if cell["type"] == "$dff" and name.startswith("$memory") and name in mutant_cells:
                shared_words.append((name, cell["connections"]["D"], mutant_cells[name]["connections"]["D"]))
                moved.update(zip(mutant_cells.pop(name)["connections"]["Q"], cell["connections"]["Q"]))
        for cell in mutant_cells.values():
            cell["connections"] = {port: [moved.get(bit, bit) for bit in bits] for port, bits in cell["connections"].items()}
        for table in (mutant_nets, mutant_ports):
            for item in table.values():
                item["bits"] = [moved.get(bit, bit) for bit in item["bits"]]

    core = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    for name, port in original_ports.items():
        if port["direction"] == "input":
            core["ports"][name] = port
        else:
            core["ports"][f"original_{name}"] = {"direction": "output", "bits": port["bits"]}
            core["ports"][f"mutant_{name}"] = {"direction": "output", "bits": mutant_ports[name]["bits"]}
    # Name each copy's scope, so that traces tell the copies apart
    for prefix, cells, nets in (("original", original_cells, original_nets), ("mutant", mutant_cells, mutant_nets)):
        for table, items in (("cells", cells), ("netnames", nets)):
            for name, item in items.items():
                attributes = dict(item.get("attributes", {}))
                if "hdlname" in attributes:
                    attributes["hdlname"] = f"{prefix} {attributes['hdlname']}"
                core[table][f"{prefix}.{name}"] = {**item, "attributes": attributes}

    free = offset * 2 + 16
    def fresh(width):
        nonlocal free
        bits = list(range(free, free + width))
        free += width
        return bits
    start = fresh(1)
    core["cells"]["start_state"] = {"hide_name": 0, "type": "$initstate", "attributes": {}, "parameters": {},
                                    "port_directions": {"Y": "output"}, "connections": {"Y": start}}
    pairs = 0
    for name, cell in original_cells.items():
        if cell["type"] not in FLIP_FLOPS or name in unpaired or name not in mutant_cells:
            continue
        same = fresh(1)
        width = len(cell["connections"]["Q"])
        core["cells"][f"start_equal.{name}"] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["Q"], "B": mutant_cells[name]["connections"]["Q"], "Y": same}}
        core["cells"][f"start_assume.{name}"] = {
            "hide_name": 0, "type": "$assume", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": same, "EN": start}}
        pairs += 1
    # Check all shared words in one assertion
    if shared_words:
        original_next = [bit for _, bits, _ in shared_words for bit in bits]
        mutant_next = [bit for _, _, bits in shared_words for bit in bits]
        same = fresh(1)
        width = len(original_next)
        core["cells"]["words_equal"] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": original_next, "B": mutant_next, "Y": same}}
        core["cells"]["words_assert"] = {
            "hide_name": 0, "type": "$assert", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": same, "EN": ["1"]}}
        core["netnames"]["words_same"] = {"hide_name": 0, "bits": same, "attributes": {}}
    return {"creator": "mutant_miter", "modules": {"miter_core": core}}, pairs, len(shared_words)


def clock_plan(args, ports):
    design = json.loads(args.design.read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    for item in args.clock:
        port, period = item.split("=")
        periods[port] = float(period)
    clocks = {port: period for port, period in periods.items() if port in ports}
    if not clocks:
        stop(f"the module has no known clock port")
    fastest = min(clocks.values())
    plan = {}
    for port, period in clocks.items():
        half = period / fastest
        plan[port] = (max(1, math.floor(half)), max(1, math.ceil(half)))
    return plan


def reset_plan(args, ports, clocks):
    plan = {}
    for item in args.reset:
        port, rest = item.split("=")
        clock, edges = rest.split(":")
        plan[port] = (clock, int(edges))
    for port in ports:
        if port in plan or not re.fullmatch(r"(\w+_)?rst_n", port):
            continue
        clock = port.replace("rst_n", "clk")
        if clock not in clocks:
            stop(f"no clock for the reset {port}; give --reset {port}=CLOCK:EDGES")
        plan[port] = (clock, 1)
    return plan


# Drive each swept input as the core's reset synchronizer does
# The listed reset then plays the released register, which follows the free
# synchronized reset by one rising edge of its clock, and the input is high
# between the two.
def sweep_plan(args, ports, resets):
    plan = {}
    for item in args.sweep:
        match = re.fullmatch(r"(\w+)=(\w+)", item)
        if not match:
            stop(f"--sweep {item} is not PORT=RESET")
        port, reset = match.group(1), match.group(2)
        if port not in ports:
            stop(f"no input {port} for --sweep")
        if reset not in resets:
            stop(f"no reset {reset} for --sweep")
        if reset in plan.values():
            stop(f"the reset {reset} has two swept inputs")
        plan[port] = reset
    return plan


# Find the steps where the block reads the outputs
def read_plan(args, ports, clocks, resets):
    if not args.read_after:
        return None
    match = re.fullmatch(r"(\w+)=(\w+):(\d+)", args.read_after)
    if not match:
        stop(f"--read-after {args.read_after} is not PORT=CLOCK:EDGES")
    port, clock, edges = match.group(1), match.group(2), int(match.group(3))
    if port not in ports:
        stop(f"no input {port} for --read-after")
    if clock not in clocks:
        stop(f"no clock {clock} for --read-after")
    if edges < 1:
        stop("--read-after needs at least one edge")
    owners = [reset for reset, (owner, _) in resets.items() if owner == clock]
    if len(owners) != 1:
        stop(f"{len(owners)} resets of {clock} for --read-after, not one")
    return port, clock, edges, owners[0]


# Write the top with its clocks, resets and output checks
def write_top(path, core, clocks, resets, title, reset_once, read=None, sweeps=None):
    sweeps = sweeps or {}
    swept = {reset: port for port, reset in sweeps.items()}
    ports = core["modules"]["miter_core"]["ports"]
    data = [name for name, port in ports.items() if port["direction"] == "input"
            and name not in clocks and name not in resets and name not in sweeps]
    outputs = [name[len("original_"):] for name in ports if name.startswith("original_")]
    width = lambda name: len(ports[name]["bits"])
    declare = lambda name: f"[{width(name) - 1}:0] " if width(name) > 1 else ""
    lines = [f"// Miter of {title}", "", "module miter ("]
    inputs = [f"    input wire {declare(name)}{name}" for name in data]
    inputs += [f"    input wire {port}_choice" for port, (low, high) in clocks.items() if low != high]
    inputs += [f"    input wire {port}_choice" for port in resets]
    lines.append(",\n".join(inputs))
    lines += [");", ""]
    for name in outputs:
        lines.append(f"    wire {declare('original_' + name)}original_{name};")
        lines.append(f"    wire {declare('mutant_' + name)}mutant_{name};")
    lines.append("")

    lines.append("    // Run the clocks at their ratio, with free phase and a drifting slower clock")
    for port, (low, high) in clocks.items():
        lines.append(f"    reg {port};")
        if high == 1:
            lines.append(f"    wire {port}_next = !{port};")
            lines.append(f"    always @($global_clock) {port} <= {port}_next;")
            continue
        bits = max(1, high.bit_length())
        lines.append(f"    reg [{bits - 1}:0] {port}_steps = 0;")
        lines.append(f"    wire {port}_turn = {port}_steps >= {high - 1} || ({port}_steps >= {low - 1} && {port}_choice);")
        lines.append(f"    wire {port}_next = {port}_turn ? !{port} : {port};")
        lines.append(f"    always @($global_clock) begin")
        lines.append(f"        {port} <= {port}_next;")
        lines.append(f"        {port}_steps <= {port}_turn ? 0 : {port}_steps + 1;")
        lines.append("    end")
    lines.append("")

    lines.append("    // Assert each reset at the start and hold it over its minimum of rising edges")
    for port, (clock, edges) in resets.items():
        bits = max(1, edges.bit_length()) + 1
        free = f"{port}_synchronized" if port in swept else port
        lines.append(f"    reg {free} = 1'b0;")
        lines.append(f"    reg [{bits - 1}:0] {port}_edges = 0;")
        lines.append(f"    reg [1:0] {port}_releases = 0;")
        choice = f"({port}_releases != 0 || {port}_choice)" if reset_once else f"{port}_choice"
        lines.append(f"    wire {free}_next = (!{free} && {port}_edges < {edges}) ? 1'b0 : {choice};")
        lines.append("    always @($global_clock) begin")
        lines.append(f"        {free} <= {free}_next;")
        lines.append(f"        if ({free}_next) {port}_edges <= 0;")
        lines.append(f"        else if (!{free} && !{clock} && {clock}_next && {port}_edges < {edges}) "
                     f"{port}_edges <= {port}_edges + 1;")
        lines.append(f"        if (!{free} && {free}_next && {port}_releases != 3) {port}_releases <= {port}_releases + 1;")
        lines.append("    end")
        if port in swept:
            lines.append("")
            lines.append(f"    // Release {port} one rising edge of {clock} after the synchronized reset")
            lines.append(f"    // It falls with the synchronized reset, and {swept[port]} is high in between.")
            lines.append(f"    reg {port} = 1'b0;")
            lines.append(f"    wire {port}_next = {free}_next && ({port} || (!{clock} && {clock}_next && {free}));")
            lines.append(f"    always @($global_clock) {port} <= {port}_next;")
            lines.append(f"    wire {swept[port]} = {free} && !{port};")
    lines.append("")

    connections = [f"        .{name}({name})" for name in ports if ports[name]["direction"] == "input"]
    connections += [f"        .original_{name}(original_{name})" for name in outputs]
    connections += [f"        .mutant_{name}(mutant_{name})" for name in outputs]
    lines += ["    miter_core core (", ",\n".join(connections), "    );", ""]

    releases = 1 if reset_once else 2
    if read:
        port, clock, edges, reset = read
        shift = port if edges == 1 else f"{{read_flags[{edges - 2}:0], {port}}}"
        declare_flags = f"[{edges - 1}:0] " if edges > 1 else ""
        lines.append("    // Follow each read to the edge at which the block takes its result")
        lines.append("    // The flags copy the reader's valid chain, which samples the input at each")
        lines.append("    // rising edge and clears while the reset is asserted. The outputs are")
        lines.append("    // compared only in the step before an edge at which the last flag is set.")
        lines.append(f"    reg {declare_flags}read_flags;")
        lines.append(f"    always @(posedge {clock} or negedge {reset}) begin")
        lines.append(f"        if (!{reset}) read_flags <= 0;")
        lines.append(f"        else read_flags <= {shift};")
        lines.append("    end")
        lines.append(f"    wire read_step = read_flags[{edges - 1}] && {reset} && !{clock} && {clock}_next;")
        lines.append("")
        lines.append("    // Compare every output in each step where the block reads it")
        lines.append("    always @* begin")
        lines.append("        if (read_step) begin")
        for name in outputs:
            lines.append(f"            output_{name}: assert (original_{name} == mutant_{name});")
        lines.append("        end")
        lines.append("    end")
    else:
        lines.append("    // Compare every output in every step")
        lines.append("    always @* begin")
        for name in outputs:
            lines.append(f"        output_{name}: assert (original_{name} == mutant_{name});")
        lines.append("    end")
    lines.append("")
    lines.append("    // Reach the last release of every reset")
    lines.append("    always @* begin")
    for port in resets:
        lines.append(f"        release_{port}: cover ({port}_releases == {releases} && {port});")
    if read:
        lines.append(f"        read_after_release: cover (read_step && {read[3]}_releases == {releases});")
    lines += ["    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    return outputs


def write_job(path, template, mode, engine, timeout, depth):
    text = (FORMAL / template).read_text()
    text = text.replace("@MODE@", mode).replace("@ENGINE@", engine)
    text = text.replace("@TIMEOUT@", str(timeout)).replace("@DEPTH@", str(depth))
    path.write_text(text)


def run_job(job, work, timeout):
    started = time.monotonic()
    folder = work / job.stem
    if folder.exists():
        shutil.rmtree(folder)
    try:
        run_logged(["sby", "-f", job.name], work / f"{job.stem}.out", timeout=timeout + 120, folder=work)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.monotonic() - started
    status = folder / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    return verdict, time.monotonic() - started


def read_vcd(path):
    paths, scope, current, steps = {}, [], {}, {}

    # Keep the last values seen in each solver step
    def keep():
        step = next((value for code, value in current.items() if paths.get(code) == ["smt_step"]), None)
        if step is not None:
            steps[int(step, 2)] = {name: value for code, value in current.items() for name in paths.get(code, [])}

    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            paths.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif line.startswith("#"):
            keep()
        elif line[0] in "01xzXZ":
            current[line[1:]] = line[0]
        elif line[0] in "bB":
            current[words[1]] = words[0][1:]
    keep()
    return [steps[step] for step in sorted(steps)]


def value(state, name):
    return state.get(name, state.get(f"core.{name}"))


# Find the first compared step at which an output differs
def explain(trace, outputs, clocks, resets, read=None):
    fastest = min(clocks, key=lambda port: clocks[port][0])
    edges = {port: 0 for port in clocks}
    previous = None
    for step, state in enumerate(trace):
        if previous is not None:
            for port in clocks:
                if value(previous, port) == "0" and value(state, port) == "1":
                    edges[port] += 1
        if read:
            compared = value(state, "read_step")
            if compared is None:
                stop(f"no read_step in step {step} of the trace")
            if compared != "1":
                previous = state
                continue
        differing = [name for name in outputs if value(state, f"original_{name}") != value(state, f"mutant_{name}")]
        if differing:
            where = " read by the block" if read else ""
            lines = [f"first difference{where} at step {step}, after {edges[fastest]} rising edges of {fastest}"
                     + "".join(f", {edges[port]} of {port}" for port in clocks if port != fastest)]
            for name in differing:
                lines.append(f"{name}: original {value(state, 'original_' + name)}, mutant {value(state, 'mutant_' + name)}")
            for port in resets:
                lines.append(f"{port} = {value(state, port)}")
            return lines
        previous = state
    return None


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to its original at every output from reset")
    parser.add_argument("module_file", type=pathlib.Path)
    parser.add_argument("register")
    parser.add_argument("kind", choices=KINDS)
    parser.add_argument("--line", type=int, help="mutate only the readers on this source line")
    parser.add_argument("--term", help="for the term kinds, the term's text on the line, spaces optional")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the module")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="PORT=CLOCK:EDGES, the minimum rising edges")
    parser.add_argument("--name", help="scratch folder under build/formal")
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reset-once", action="store_true", help="release each reset once and keep it released")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="design description whose files and clocks the module is elaborated with")
    parser.add_argument("--sweep", action="append", default=[], metavar="PORT=RESET",
                        help="drive the input PORT high for the one rising edge between the free synchronized "
                             "reset and RESET, which follows it, as the core's reset synchronizer does")
    parser.add_argument("--search", type=int, default=60, help="steps past the proof's trace to search for a port")
    parser.add_argument("--read-after", metavar="PORT=CLOCK:EDGES",
                        help="compare the outputs only in the step before the rising edge of CLOCK that comes EDGES "
                             "edges after the one that took PORT high, with the reset released throughout; memory "
                             "words stay compared in every step")
    args = parser.parse_args()
    args.module_file = (ROOT / args.module_file).resolve() if not args.module_file.is_absolute() else args.module_file
    args.design = (ROOT / args.design).resolve() if not args.design.is_absolute() else args.design
    if not args.design.is_file():
        stop(f"no design description {args.design}")

    top = module_name(args.module_file)
    name = args.name or f"{top}_{args.register.replace('.', '_')}_{args.kind}"
    work = ROOT / "build" / "formal" / name
    work.mkdir(parents=True, exist_ok=True)
    say(f"{name}: {top} with {args.register} {args.kind}" + (f" on line {args.line}" if args.line else "")
        + (f", term {args.term}" if args.term else ""))

    say("elaborating the module")
    original = elaborate(args, top, work)
    mutant = json.loads(json.dumps(original))
    unpaired, change = mutate(mutant, args)
    say(f"mutant: {change}")
    port_names = [port for port, item in original["ports"].items() if item["direction"] == "input"]
    clocks = clock_plan(args, port_names)
    resets = reset_plan(args, port_names, clocks)
    say("clocks " + ", ".join(f"{port} half period {low}-{high} steps" for port, (low, high) in clocks.items())
        + "; resets " + ", ".join(f"{port} over {edges} {clock} edge(s)" for port, (clock, edges) in resets.items()))
    read = read_plan(args, port_names, clocks, resets)
    sweeps = sweep_plan(args, port_names, resets)
    for port, reset in sweeps.items():
        say(f"{port} high for the one {resets[reset][0]} edge before {reset} follows its synchronized reset")
    if read:
        say(f"outputs compared only where the block reads them, in the step before a rising edge of {read[1]} "
            f"that comes {read[2]} edge(s) after one that took {read[0]} at 1, with {read[3]} high throughout; "
            "memory words compared in every step")

    def model(folder, share_memories):
        folder.mkdir(parents=True, exist_ok=True)
        core, pairs, words = build_core(original, mutant, set(unpaired), share_memories)
        (folder / "core.json").write_text(json.dumps(core))
        outputs = write_top(folder / "miter.sv", core, clocks, resets, f"{top} and {change}", args.reset_once, read,
                            sweeps)
        say(f"{pairs} state elements start equal, {len(unpaired)} start free, {words} memory words shared; "
            f"outputs {', '.join(outputs)}")
        return outputs

    outputs = model(work, True)

    # Reach past reset first, so that the proof cannot hold for want of a trace
    write_job(work / "cover.sby", "miter.sby", "cover", "smtbmc yices", args.timeout, 24)
    verdict, seconds = run_job(work / "cover.sby", work, args.timeout)
    reached = "the last release of every reset" + (" and a read after it" if read else "")
    say(f"cover of {reached}: {verdict}, {seconds:.0f} s")
    if verdict != "PASS":
        say(f"UNDECIDED: the environment does not reach {reached}, see {work / 'cover'}")
        return UNDECIDED

    say(f"proving with {args.engine}")
    write_job(work / "prove.sby", "miter.sby", "prove", args.engine, args.timeout, 40)
    verdict, seconds = run_job(work / "prove.sby", work, args.timeout)
    summary = [f"{name}: {change}", f"proof with {args.engine}: {verdict}, {seconds:.0f} s"]
    result = UNDECIDED
    if verdict == "PASS":
        if read:
            summary.append("every output equal in every step where the block reads it, every memory word in "
                           "every step")
        else:
            summary.append("every output equal in every step from reset")
        result = PROVED
    elif verdict == "FAIL":
        traces = sorted((work / "prove").glob("engine_*/trace*.vcd"))
        found = explain(read_vcd(traces[0]), outputs, clocks, resets, read) if traces else None
        if found:
            summary += found + [f"trace {traces[0].relative_to(ROOT)}"]
            result = DIFFERS
        else:
            # Search the separate memories for the port that the differing write reaches
            depth = (len(read_vcd(traces[0])) if traces else 0) + args.search
            summary.append(f"a memory word or another assertion differs first; searching {depth} steps "
                           "with separate memories")
            say(summary[-1])
            separate = work / "separate"
            model(separate, False)
            write_job(separate / "search.sby", "miter.sby", "bmc", "smtbmc yices", args.timeout, depth)
            verdict, seconds = run_job(separate / "search.sby", separate, args.timeout)
            summary.append(f"search with smtbmc yices: {verdict}, {seconds:.0f} s")
            traces = sorted((separate / "search").glob("engine_*/trace*.vcd"))
            found = explain(read_vcd(traces[0]), outputs, clocks, resets, read) if verdict == "FAIL" and traces else None
            if found:
                summary += found + [f"trace {traces[0].relative_to(ROOT)}"]
                result = DIFFERS
            else:
                summary.append("no port difference found within the depth")
    (work / "result.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        say(line)
    say({PROVED: "PROVED", DIFFERS: "DIFFERS", UNDECIDED: "UNDECIDED"}[result])
    return result


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")
