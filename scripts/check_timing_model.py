#!/usr/bin/env python3
# Timing model check
import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from timer_sessions import ReportError, run_session

DESIGN = "rank_match"
LIBRARIES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MEMORY_LIBRARIES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MACRO_MASTERS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
FIGURES_SCRIPT = Path(__file__).resolve().parent / "timing_model_figures.tcl"

# Tolerance, in ns
# The timer and the model writer time the same netlist, parasitics and
# constraints, so an arc may differ only by what the model's form leaves out.
# The port under test has a slew of 0, the first index point of every slew
# axis, so slews need no interpolation. For setup the other data inputs stand
# at the model's last slew and for hold at 0, as the writer assumes for them. The load axis starts at the port net's own
# capacitance, which the model also gives as the output pin's capacitance, and
# the 20 fF load adds to it. Each arc's tolerance adds up four parts.
# The interpolation bound of the lookup is 1/2 |f''| (x - a) (b - x), with f''
# taken from the slopes of the neighbouring intervals, and stays under 1.1 ps.
# An output arc takes the wire delay from the port's driver to the pin, 0.9 to
# 1.6 ps here, because the model lumps that wire into the load.
# The model prints five decimals, which is 0.005 ps.
# The two timers agree to 1 ps, which each session checks against the worst
# setup and hold slacks that the views log prints to 1 ps.
# A delay arc takes 4 ps more, because the writer's late delay arcs stand 0.4
# to 3.3 ps above its early ones at every slew and load, where the timer gives
# one figure for both.
TIMER_AGREEMENT = 0.001
PRINT_ROUNDING = 0.000005
WRITER_SPREAD = 0.004

# Derate of the figure each arc is compared with
# The model writer folds the constraints' 5% derate into the setup and hold
# checks, which the chip's timer has no way to derate, and leaves it off the
# delay arcs and the clock tree, to which the chip applies its own.
ARC_DERATE = {"setup": "derated", "hold": "derated", "max": "plain", "min": "plain", "tree": "plain"}


class CheckError(Exception):
    pass


def log(message):
    sys.stdout.write(f"check_timing_model: {message}\n")
    sys.stdout.flush()


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CheckError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: group {group.kind} ({group.name()}) is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes[token] = unquote(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            values = arguments()
            if tokens[position] == "{":
                position += 1
                child = Group(token, values)
                body(child)
                group.groups.append(child)
            else:
                group.attributes[token] = values
                if tokens[position] == ";":
                    position += 1

    kind = tokens[position]
    position += 1
    root = Group(kind, arguments())
    expect("{")
    body(root)
    return root


def numbers(values, where):
    try:
        return [[float(item) for item in row.replace(" ", "").split(",") if item] for row in values]
    except ValueError:
        raise CheckError(f"unparsed table values in {where}")


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template = group.name()
        if template == "scalar":
            self.variables = []
            self.indices = []
        else:
            if template not in templates:
                raise CheckError(f"{where}: unknown table template {template}")
            variables, indices = templates[template]
            self.variables = list(variables)
            self.indices = [list(index) for index in indices]
        for axis in range(len(self.variables)):
            override = group.attributes.get(f"index_{axis + 1}")
            if override is not None:
                self.indices[axis] = numbers(override, where)[0]
        if "values" not in group.attributes:
            raise CheckError(f"{where}: table without values")
        self.values = numbers(group.attributes["values"], where)
        shape = [len(index) for index in self.indices]
        if len(shape) == 0 and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise CheckError(f"{where}: scalar table with {self.values}")
        if len(shape) == 1:
            self.values = [value for row in self.values for value in row]
            if len(self.values) != shape[0]:
                raise CheckError(f"{where}: {len(self.values)} values on an index of {shape[0]}")
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise CheckError(f"{where}: values do not fill the {shape[0]} x {shape[1]} index")
        if len(shape) > 2:
            raise CheckError(f"{where}: tables of {len(shape)} variables are not read")

    def lookup(self, point):
        # Interpolate linearly on each axis, and bound the error of doing so
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise CheckError(f"{self.where}: no figure for table variable {missing}")
        if not self.variables:
            return self.values[0][0], 0.0
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        first, second = coordinates
        rows = [interpolate(self.indices[1], row, second) for row in self.values]
        value, bound = interpolate(self.indices[0], [row[0] for row in rows], first)
        return value, bound + max(row[1] for row in rows)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0], 0.0
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    a, b = index[upper - 1], index[upper]
    value = values[upper - 1] + (values[upper] - values[upper - 1]) * (x - a) / (b - a)
    if x in index:
        return values[index.index(x)], 0.0
    slopes = [(values[i + 1] - values[i]) / (index[i + 1] - index[i]) for i in range(len(index) - 1)]
    curvatures = []
    for left in (upper - 2, upper - 1):
        if left >= 0 and left + 1 < len(slopes):
            span = (index[left + 2] - index[left]) / 2
            curvatures.append(abs(slopes[left + 1] - slopes[left]) / span)
    curvature = max(curvatures) if curvatures else 0.0
    return value, 0.5 * curvature * abs((x - a) * (b - x))


class Model:
    def __init__(self, path):
        library = parse_liberty(path)
        self.path = path
        templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in template.attributes]
            indices = [numbers(template.attributes[f"index_{axis + 1}"], f"template {template.name()}")[0]
                       for axis in range(len(variables))]
            templates[template.name()] = (variables, indices)
        side_slews = [indices[0][-1] for variables, indices in templates.values()
                      if variables and variables[0] == "input_net_transition"]
        if not side_slews:
            raise CheckError(f"{path} has no table on input_net_transition")
        self.side_slew = max(side_slews)
        cells = [cell for cell in library.children("cell") if cell.name() == DESIGN]
        if len(cells) != 1:
            raise CheckError(f"{path} has no cell {DESIGN}")
        self.pins = {}
        pending = list(cells[0].groups)
        while pending:
            group = pending.pop()
            if group.kind == "bus":
                pending.extend(group.groups)
            elif group.kind == "pin":
                self.pins[group.name()] = self.read_pin(group, templates)

    def read_pin(self, group, templates):
        capacitance = float(group.attributes.get("capacitance", "0"))
        pin = {"direction": group.attributes.get("direction"), "clock": group.attributes.get("clock") == "true",
               "capacitance": {edge: float(group.attributes.get(f"{edge}_capacitance", capacitance))
                               for edge in ("rise", "fall")},
               "arcs": []}
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            where = f"{self.path.name} pin {group.name()} {kind}"
            tables = {}
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    tables[table.kind] = Table(table, templates, f"{where} {table.kind}")
                elif table.kind not in ("rise_transition", "fall_transition"):
                    raise CheckError(f"{where}: unread table {table.kind}")
            pin["arcs"].append({"kind": kind, "related": timing.attributes.get("related_pin"), "tables": tables})
        return pin


# Timer figures

def run_timer(corner, arguments, work, threads, side_slew):
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / "figures.txt"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW_CORNER=corner, VIEWS_DIR=str(arguments.views_dir),
                       VIEWS_SDC=str(arguments.sdc), KIT_DIR=str(arguments.kit_dir), FIGURES=str(figures),
                       SIDE_SLEW=f"{side_slew:.6f}")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(FIGURES_SCRIPT)]
    try:
        text, seconds = run_session(command, folder, environment, corner)
    except ReportError as error:
        raise CheckError(str(error))
    return figures, text, seconds


def read_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise CheckError(f"the timer wrote no figures to {path}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} is cut short")
    figures = {"inputs": {}, "outputs": {}, "values": {}, "none": set()}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        try:
            if fields[0] == "input":
                figures["inputs"][fields[1]] = {"clock": fields[2] == "clock",
                                                "slew": {"rise": float(fields[3]), "fall": float(fields[4])}}
            elif fields[0] == "output":
                figures["outputs"][fields[1]] = {"load": float(fields[2])}
            elif fields[0] == "check":
                port, clock, check, edge, derate, value, endpoint = fields[1:8]
                figures["values"][(port, clock, check, edge, derate)] = (float(value), 0.0, endpoint)
            elif fields[0] == "delay":
                port, clock, side, edge, derate, value, wire, start = fields[1:9]
                figures["values"][(port, clock, side, edge, derate)] = (float(value), float(wire), start)
            elif fields[0] == "tree":
                clock, side, edge, derate, value = fields[1:6]
                figures["values"][(clock, clock, "tree " + side, edge, derate)] = (float(value), 0.0, "")
            elif fields[0] == "none":
                figures["none"].add(tuple(fields[1:5]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    return figures


def views_slacks(views_dir, corner):
    path = views_dir / f"{DESIGN}_{corner}.log"
    try:
        match = re.search(rf"^Views at {corner}: setup (\S+) ns, hold (\S+) ns", path.read_text(), re.M)
    except OSError:
        raise CheckError(f"{corner}: no views log {path}")
    if match is None:
        raise CheckError(f"{corner}: {path} gives no worst slack of the views")
    return float(match.group(1)), float(match.group(2))


# Comparison

def model_figures(model, figures):
    # Evaluate every arc of the model at the timer's port slews and loads
    inputs = figures["inputs"]
    clock_slews = {name: port["slew"]["rise"] for name, port in inputs.items() if port["clock"]}
    found = {}
    for name, pin in sorted(model.pins.items()):
        for arc in pin["arcs"]:
            kind, related, tables = arc["kind"], arc["related"], arc["tables"]
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            where = f"{model.path.name}: {name} {kind} on {related}"
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if name not in clock_slews:
                    raise CheckError(f"{where} is not on a clock port of the timer")
                side = "tree " + kind.split("_")[0]
                points = {f"cell_{edge}": {"input_net_transition": inputs[name]["slew"][edge]}
                          for edge in ("rise", "fall")}
                keys = {"cell_rise": (name, name, side, "rise"), "cell_fall": (name, name, side, "fall")}
            elif kind in ("setup_rising", "hold_rising"):
                if name not in inputs or related not in clock_slews:
                    raise CheckError(f"{where} has no port in the timer")
                check = kind.split("_")[0]
                points = {f"{edge}_constraint": {"related_pin_transition": clock_slews[related],
                                                 "constrained_pin_transition": inputs[name]["slew"][edge]}
                          for edge in ("rise", "fall")}
                keys = {"rise_constraint": (name, related, check, "rise"),
                        "fall_constraint": (name, related, check, "fall")}
            elif kind == "rising_edge":
                if name not in figures["outputs"] or related not in clock_slews:
                    raise CheckError(f"{where} has no port in the timer")
                points = {f"cell_{edge}": {"input_net_transition": clock_slews[related],
                                           "total_output_net_capacitance":
                                               figures["outputs"][name]["load"] + pin["capacitance"][edge]}
                          for edge in ("rise", "fall")}
                keys = {"cell_rise": (name, related, None, "rise"), "cell_fall": (name, related, None, "fall")}
            else:
                raise CheckError(f"{where}: the check does not read this arc type")
            for table_kind, table in tables.items():
                if table_kind not in keys:
                    raise CheckError(f"{where}: unread table {table_kind}")
                value, bound = table.lookup(points[table_kind])
                port, clock, side, edge = keys[table_kind]
                # Take the least group as the minimum and the greatest as the maximum, as a timer reads them
                for side in [side] if side else ["max", "min"]:
                    key = (port, clock, side, edge)
                    if key not in found:
                        found[key] = (value, bound)
                    elif side == "min":
                        found[key] = min(found[key], (value, bound))
                    else:
                        found[key] = max(found[key], (value, bound))
    return found


def port_class(port):
    base = re.sub(r"\[\d+\]$", "", port)
    classes = {"col_ref": "column inputs", "col_test": "column inputs", "col_valid": "column inputs",
               "col_sor": "column inputs", "col_ready": "column output", "pix_ready": "pixel input",
               "ring_in": "ring inputs", "ring_shift": "ring inputs", "ring_capture": "ring inputs",
               "ring_update": "ring inputs", "ring_out": "ring output", "rst_n": "resets", "ring_rst_n": "resets",
               "scan_in": "scan inputs", "scan_out": "scan outputs", "scan_en": "test controls",
               "test_mode": "test controls", "clk": "clock tree", "ring_clk": "clock tree"}
    if base.startswith("pix_"):
        return classes.get(base, "pixel outputs")
    return classes.get(base, "other ports")


def arc_kind(side):
    # Name an arc's side as the summaries group it
    return {"tree max": "latency", "tree min": "latency", "max": "delay", "min": "delay"}.get(side, side)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def stricter(side, difference):
    # A later setup, hold or maximum, or an earlier minimum, errs on the safe side
    return difference < 0 if side in ("min", "tree min") else difference > 0


def compare(corner, model, figures):
    expected = model_figures(model, figures)
    measured = {}
    for (port, clock, side, edge, derate), value in figures["values"].items():
        kind = side.split()[0] if side.startswith("tree") else side
        if ARC_DERATE[kind] == derate:
            measured[(port, clock, side, edge)] = value
    arcs = {}
    for key in set(expected) | set(measured):
        port, clock, side, edge = key
        arc = {"clock": clock, "side": side, "edge": edge}
        if key not in expected:
            arc.update(passed=False, text=f"{side} {edge} timer {measured[key][0]:.5f} not in the model")
        elif key not in measured:
            arc.update(passed=False, text=f"{side} {edge} model {expected[key][0]:.5f} without a timer figure")
        else:
            model_value, bound = expected[key]
            timer_value, wire, _ = measured[key]
            tolerance = TIMER_AGREEMENT + PRINT_ROUNDING + bound + wire
            if side in ("max", "min"):
                tolerance += WRITER_SPREAD
            difference = model_value - timer_value
            passed = abs(difference) <= tolerance
            arc.update(passed=passed, difference=difference, tolerance=tolerance,
                       stricter=stricter(side, difference),
                       text=f"{side} {edge} {model_value:.5f}/{timer_value:.5f} {difference * 1000:+.2f}"
                            f"{'' if passed else '!'}")
        arcs.setdefault(port, []).append(arc)
    order = {"setup": 0, "hold": 1, "max": 2, "min": 3, "tree max": 4, "tree min": 5}
    results = []
    for port in sorted(set(figures["inputs"]) | set(figures["outputs"]) | set(arcs), key=natural):
        group = port_class(port)
        if port not in model.pins:
            results.append({"port": port, "group": group, "passed": False, "arcs": [],
                            "line": f"FAIL {corner} {port}: not in the model"})
            continue
        if port not in arcs:
            results.append({"port": port, "group": group, "passed": True, "arcs": [],
                            "line": f"PASS {corner} {port}: no arc in the model and no timed path, "
                                    "held constant in functional mode"})
            continue
        port_arcs = sorted(arcs[port], key=lambda arc: (order[arc["side"]], arc["edge"] == "fall"))
        passed = all(arc["passed"] for arc in port_arcs)
        clocks = sorted({arc["clock"] for arc in port_arcs})
        tolerance = max(arc.get("tolerance", 0.0) for arc in port_arcs)
        line = f"{'PASS' if passed else 'FAIL'} {corner} {port} on {', '.join(clocks)}: " + \
            ", ".join(arc["text"] for arc in port_arcs) + \
            f" (model/timer ns, difference ps, tolerance up to {tolerance * 1000:.2f} ps)"
        senses = {"stricter" if arc["stricter"] else "looser" for arc in port_arcs
                  if not arc["passed"] and "difference" in arc}
        if senses:
            line += f"; model {' and '.join(sorted(senses))} than the timer at the arcs marked !"
        results.append({"port": port, "group": group, "passed": passed, "arcs": port_arcs, "line": line})
    return results


def other_derate_difference(model, figures):
    # Worst difference against the figures of the other derate, to show which one the model holds
    expected = model_figures(model, figures)
    worst = {}
    for (port, clock, side, edge, derate), value in figures["values"].items():
        kind = side.split()[0] if side.startswith("tree") else side
        key = (port, clock, side, edge)
        if ARC_DERATE[kind] != derate and key in expected:
            group = "setup and hold" if kind in ("setup", "hold") else "delays and clock tree"
            worst[group] = max(worst.get(group, 0.0), abs(expected[key][0] - value[0]))
    return worst


def check_inputs(corner, arguments):
    library = LIBRARIES[corner]
    paths = {"model": arguments.model_dir / f"{DESIGN}_{library}.lib",
             "parasitics": arguments.views_dir / f"{DESIGN}_{corner}.spef",
             "netlist": arguments.views_dir / f"{DESIGN}.v",
             "cell library": arguments.kit_dir / f"sg13g2_stdcell_{library}.lib"}
    for master in MACRO_MASTERS:
        paths[master] = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / \
            f"{master}_{MEMORY_LIBRARIES[corner]}.lib"
    missing = [f"{name} {path}" for name, path in paths.items() if not path.is_file()]
    if missing:
        raise CheckError(f"{corner}: missing " + ", ".join(missing))
    if arguments.database is not None:
        if not arguments.database.is_file():
            raise CheckError(f"{corner}: missing routed database {arguments.database}")
        built = arguments.database.stat().st_mtime
        stale = [name for name in ("parasitics", "netlist") if paths[name].stat().st_mtime < built]
        stale += [name for name in ["model"] if arguments.model_dir == arguments.views_dir
                  and paths[name].stat().st_mtime < built]
        if stale:
            raise CheckError(f"{corner}: {', '.join(stale)} older than {arguments.database}")
    return paths


def check_corner(corner, arguments, threads):
    paths = check_inputs(corner, arguments)
    log(f"{corner}: timing {paths['netlist']} with {paths['parasitics'].name} and {arguments.sdc}")
    model = Model(paths["model"])
    figures_path, timer_log, seconds = run_timer(corner, arguments, arguments.work, threads, model.side_slew)
    log(f"{corner}: timer finished in {seconds:.0f} s")
    figures = read_figures(figures_path)
    slacks = re.findall(r"^worst slack (max|min) (\S+)", timer_log, re.M)
    if len(slacks) != 2:
        raise CheckError(f"{corner}: the timer log gives no worst slacks")
    setup, hold = views_slacks(arguments.views_dir, corner)
    timer_setup, timer_hold = (float(value) for _, value in slacks)
    agreement = max(abs(setup - timer_setup), abs(hold - timer_hold))
    if agreement > TIMER_AGREEMENT + 1e-9:
        raise CheckError(f"{corner}: the timer's worst slacks {timer_setup:.3f} and {timer_hold:.3f} ns differ "
                         f"from the views' {setup:.3f} and {hold:.3f} ns")
    log(f"{corner}: worst slacks setup {timer_setup:.3f} ns, hold {timer_hold:.3f} ns, as the views log gives them")
    return compare(corner, model, figures), other_derate_difference(model, figures)


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models with the timer on the routed netlist.")
    parser.add_argument("--views-dir", type=Path, default=Path("build/views"))
    parser.add_argument("--model-dir", type=Path, help="folder of the models, the views folder if not given")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/rank_match.views.sdc"))
    parser.add_argument("--kit-dir", type=Path, default=Path("build/kit"))
    parser.add_argument("--database", type=Path, help="routed database that the views must not predate")
    parser.add_argument("--work", type=Path, default=Path("build/timing_check"))
    parser.add_argument("--corners", nargs="+", default=list(LIBRARIES), choices=list(LIBRARIES))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.model_dir is None:
        arguments.model_dir = arguments.views_dir
    arguments.sdc = arguments.sdc.resolve()

    # Time the corners side by side, one session each
    started = time.monotonic()
    sessions = min(len(arguments.corners), arguments.threads)
    threads = max(1, arguments.threads // len(arguments.corners))
    log(f"checking {', '.join(arguments.corners)} models in {arguments.model_dir}, "
        f"{sessions} timer sessions of {threads} thread(s)")
    results = {}
    with ThreadPoolExecutor(max_workers=sessions) as pool:
        jobs = {corner: pool.submit(check_corner, corner, arguments, threads) for corner in arguments.corners}
        for corner, job in jobs.items():
            try:
                results[corner] = job.result()
            except CheckError as error:
                results[corner] = error

    # Print one line per port and a summary per corner and port class
    failed = 0
    passed = 0
    summary = []
    for corner in arguments.corners:
        result = results[corner]
        if isinstance(result, CheckError):
            message = str(result) if str(result).startswith(f"{corner}:") else f"{corner}: {result}"
            print(f"FAIL {message}")
            summary.append(f"FAIL {message}")
            failed += 1
            continue
        ports, other = result
        worst = {}
        for port in ports:
            print(port["line"])
            passed += port["passed"]
            failed += not port["passed"]
            for arc in port["arcs"]:
                if "difference" not in arc:
                    continue
                kind = arc_kind(arc["side"])
                worst.setdefault((port["group"], kind), []).append(arc)
        corner_failed = sum(not port["passed"] for port in ports)
        summary.append(f"{corner}: {len(ports) - corner_failed} ports passed, {corner_failed} failed")
        for (group, kind), group_arcs in sorted(worst.items()):
            largest = max(group_arcs, key=lambda arc: abs(arc["difference"]))
            outside = sum(not arc["passed"] for arc in group_arcs)
            summary.append(f"{corner}:   {group} {kind}: {len(group_arcs)} arcs, worst difference "
                           f"{largest['difference'] * 1000:+.2f} ps"
                           + (f", {outside} outside the tolerance" if outside else ""))
        for group, difference in sorted(other.items()):
            summary.append(f"{corner}:   {group} against the timer with the other derate: "
                           f"up to {difference * 1000:.0f} ps off")
    print("Summary")
    for line in summary:
        print(line)
    log(f"finished in {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
