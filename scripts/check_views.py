#!/usr/bin/env python3
# Hand-off view check
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN = "rank_match"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
CLOCK_PORTS = ["clk", "ring_clk"]
CORNER_ORDER = ["slow", "typ", "fast"]
LIBERTY_CORNER = re.compile(r"_(slow|typ|fast)_(\d+)p(\d+)V_m?\d+C\.lib$")
SDF_CORNER = re.compile(r"_(slow|typ|fast)\.sdf$")
CORNER_LIBRARIES = Path(__file__).resolve().parent / "corner_libraries.tcl"
LISTED_ARCS = 5
TOOL_SECONDS = 900
TOOL_THREADS = 4


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def tcl_list(paths):
    return " ".join("{" + str(Path(path).resolve()) + "}" for path in paths)


def read_ports(netlist):
    # Expand the top module's port declarations into bits
    text = read_text(netlist)
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise CheckError(f"{netlist} has no module {DESIGN}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
    for match in declaration.finditer(module.group(2)):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        step = 1 if int(high) >= int(low) else -1
        for bit in range(int(low), int(high) + step, step):
            ports[f"{name}[{bit}]"] = direction
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if not ports or set(listed) != declared:
        raise CheckError(f"{netlist}: the port list and the declarations of {DESIGN} differ")
    return ports


def read_text_head(path, size=4096):
    try:
        with open(path) as handle:
            return handle.read(size)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_die(def_path):
    text = read_text(def_path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if units is None or die is None:
        raise CheckError(f"{def_path} has no units or die area")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return round((x1 - x0) / scale, 3), round((y1 - y0) / scale, 3)


def read_port_clocks(sdc):
    # Each port's clock, from the input and output delays of the written constraints
    clocks = {}
    delay = re.compile(r"^set_(input|output)_delay\s.*-clock\s+\[get_clocks\s+\{(\S+)\}\].*\[get_ports\s+\{([^}]*)\}\]\s*$")
    for line in read_text(sdc).splitlines():
        match = delay.match(line)
        if match:
            for port in match.group(3).split():
                clocks.setdefault(port, set()).add((match.group(1), match.group(2)))
    if not clocks:
        raise CheckError(f"{sdc} sets no port delays")
    return clocks


def run_tool(tool, arguments, script, work, name):
    # Run one Tcl session and keep its script and log
    if shutil.which(tool) is None:
        raise CheckError(f"{tool} is not installed")
    work.mkdir(parents=True, exist_ok=True)
    script_path = work / f"{name}.tcl"
    log_path = work / f"{name}.log"
    script_path.write_text(script)
    try:
        result = subprocess.run([tool, *arguments, str(script_path)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} ran past {TOOL_SECONDS} s on {name}; see {log_path}")
    log_path.write_text(result.stdout)
    if result.returncode != 0 or "DONE" not in result.stdout.splitlines():
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise CheckError(f"{tool} stopped on {name} with exit {result.returncode}: {tail}")
    return result.stdout


def openroad(script, work, name):
    return run_tool("openroad", ["-no_init", "-no_splash", "-threads", str(TOOL_THREADS), "-exit"], script, work, name)


def sta(script, work, name):
    return run_tool("sta", ["-no_init", "-no_splash", "-threads", str(TOOL_THREADS), "-exit"], script, work, name)


ABSTRACT_SCRIPT = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{
    puts "DONE"
    exit
}}
puts "MASTER [$master getType] [$master getWidth] [$master getHeight] [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {{
    set layers {{}}
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            lappend layers [[$box getTechLayer] getName]
        }}
    }}
    puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort -unique $layers]"
}}
foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "DONE"
"""


def check_abstract(args, ports, die, work):
    # Read the abstract back with the technology LEF
    print(f"check_views: reading {args.lef} with {Path(args.tech_lef).name}")
    log = openroad(ABSTRACT_SCRIPT.format(tech=Path(args.tech_lef).resolve(), lef=Path(args.lef).resolve(),
                                          design=DESIGN), work, "abstract")
    master = re.search(r"^MASTER (\S+) (\d+) (\d+) (\d+)$", log, re.M)
    if master is None:
        return [("abstract outline", [f"{args.lef} has no macro {DESIGN}"], "")]
    kind, width, height, scale = master.group(1), *(int(value) for value in master.groups()[1:])
    size = (round(width / scale, 3), round(height / scale, 3))
    pins = {}
    for line in re.findall(r"^PIN (.*)$", log, re.M):
        name, use, direction, *layers = line.split()
        pins[name] = (use, direction, layers)
    blocked = {}
    for layer, *box in (line.split() for line in re.findall(r"^OBS (.*)$", log, re.M)):
        blocked.setdefault(layer, []).append(tuple(int(value) for value in box))
    results = []

    faults = []
    if kind != "BLOCK":
        faults.append(f"class {kind}, not BLOCK")
    if size != die:
        faults.append(f"size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    results.append(("abstract outline", faults, f"class BLOCK, {size[0]} x {size[1]} um, equal to the die"))

    signals = {name: value for name, value in pins.items() if value[0] not in ("POWER", "GROUND")}
    faults = [f"missing {name}" for name in sorted(set(ports) - set(signals))]
    faults += [f"not a port of the netlist: {name}" for name in sorted(set(signals) - set(ports))]
    faults += [f"{name} is {signals[name][1]}, the netlist says {ports[name]}" for name in sorted(set(ports) & set(signals))
               if signals[name][1] != ports[name].upper()]
    results.append(("abstract pins", faults, f"{len(signals)} signal pins, equal to the netlist's {len(ports)} ports"))

    faults = []
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            faults.append(f"no {name} pin")
        elif pins[name][0] != use or not pins[name][2] or set(pins[name][2]) != {SUPPLY_LAYER}:
            faults.append(f"{name} is {pins[name][0]} on {' '.join(pins[name][2]) or 'no layer'}")
    results.append(("abstract supply", faults, f"{' and '.join(SUPPLY_PINS)} on {SUPPLY_LAYER}"))

    faults = []
    whole = (0, 0, width, height)
    for layer in BLOCKED_LAYERS:
        if whole not in blocked.get(layer, []):
            faults.append(f"{layer} is not blocked over the whole outline")
    if CHIP_LAYER in blocked or any(CHIP_LAYER in value[2] for value in pins.values()):
        faults.append(f"{CHIP_LAYER} carries block shapes")
    results.append(("abstract layers", faults, f"{', '.join(BLOCKED_LAYERS)} blocked over the outline, {CHIP_LAYER} clear"))
    return results


def cell_antenna_areas(lef_paths):
    # Read each cell pin's gate and diffusion area
    areas = {}
    for path in lef_paths:
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)]
                diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body)]
                areas[(macro, pin)] = (max(gate, default=0.0), max(diffusion, default=0.0))
    return areas


def port_cell_pins(def_path):
    # Map each port to the cell pins on its net
    text = read_text(def_path)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None or nets is None:
        raise CheckError(f"{def_path} lacks its COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M))
    ports = {}
    for statement in re.split(r";\s*$", nets.group(1), flags=re.M):
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        cell_pins = [(masters[owner], pin) for owner, pin in pairs if owner != "PIN" and owner in masters]
        for owner, pin in pairs:
            if owner == "PIN":
                ports[pin.replace("\\", "")] = cell_pins
    return ports


def check_antennas(args, ports):
    # Hold each pin's antenna areas to the cells on its net in the layout
    # Every input must show the gates it reaches and a diode's diffusion, and
    # every output its driver's diffusion, so the chip's router can check and
    # repair the wire that it brings to the pin.
    areas = cell_antenna_areas(args.cell_lef)
    layout = port_cell_pins(args.def_path)
    faults = []
    inputs = 0
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", read_text(args.lef), re.M | re.S):
        name = name.replace("\\", "")
        if name not in ports:
            continue
        gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", body)]
        diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", body)]
        cell_pins = layout.get(name)
        if cell_pins is None:
            faults.append(f"{name} is on no net of the final layout")
            continue
        expected_gate = sum(areas.get(pin, (0.0, 0.0))[0] for pin in cell_pins)
        expected_diffusion = sum(areas.get(pin, (0.0, 0.0))[1] for pin in cell_pins)
        if ports[name] == "input":
            inputs += 1
            if not gate or not diffusion:
                faults.append(f"input {name} lacks its {'gate' if not gate else 'diffusion'} area")
                continue
        elif not diffusion or (expected_gate > 0 and not gate):
            faults.append(f"output {name} lacks its {'diffusion' if not diffusion else 'gate'} area")
            continue
        for label, stated, expected in (("gate", gate, expected_gate), ("diffusion", diffusion, expected_diffusion)):
            if stated and abs(max(stated) - expected) > 0.01 * expected + 0.001:
                faults.append(f"{name} states a {label} area of {max(stated):.4f} um2, the layout has {expected:.4f}")
    return [("abstract antennas", faults,
             f"every pin states the gate and diffusion areas of the layout ({inputs} inputs with a diode)")]


LIBERTY_SCRIPT = """
foreach path [list {paths}] {{
    read_liberty $path
    set library [file rootname [file tail $path]]
    set cell [get_lib_cells -quiet $library/{design}]
    if {{$cell eq ""}} {{
        puts "NOCELL $library"
        continue
    }}
    set ports [$cell liberty_port_iterator]
    while {{[$ports has_next]}} {{
        set port [$ports next]
        if {{[$port is_pwr_gnd]}} {{
            puts "SUPPLY $library [get_name $port]"
        }}
    }}
    $ports finish
    foreach pin [get_lib_pins -of_objects $cell] {{
        puts "PIN $library [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
    }}
    foreach arcs [$cell timing_arc_sets] {{
        set from [$arcs from]
        set from_name [expr {{$from eq "NULL" ? "-" : [get_name $from]}}]
        puts "ARC $library $from_name [get_name [$arcs to]] [string map {{" " _}} [$arcs role]]"
    }}
}}
puts "DONE"
"""


def insertion_delay(text):
    # The latest clock tree path from the clock port, at the table's first entry
    start = text.find(f'pin("{CLOCK_PORTS[0]}")')
    end = text.find("pin(", start + 1)
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*\"\s*([-\d.eE+]+)",
                      text[start:end], re.S) if start >= 0 else None
    return float(match.group(1)) if match else None


def check_liberty(args, ports, port_clocks, work):
    # Read each timing model in the timer and list its pins and arcs
    print(f"check_views: reading {len(args.liberty)} timing models in the timer")
    log = sta(LIBERTY_SCRIPT.format(paths=tcl_list(args.liberty), design=DESIGN), work, "liberty")
    results = []
    delays = {}
    for path in args.liberty:
        library = Path(path).stem
        name = f"liberty {library}"
        if re.search(rf"^NOCELL {re.escape(library)}$", log, re.M):
            results.append((name, [f"no cell {DESIGN} in library {library}"], ""))
            continue
        pins = {}
        for pin, direction, clock in re.findall(rf"^PIN {re.escape(library)} (\S+) (\S+) (\S+)$", log, re.M):
            pins[pin] = (direction, clock == "1")
        buses = {pin for pin in pins if any(other.startswith(pin + "[") for other in pins)}
        bits = {pin: value for pin, value in pins.items() if pin not in buses}
        supplies = set(re.findall(rf"^SUPPLY {re.escape(library)} (\S+)$", log, re.M))
        arcs = {}
        for source, pin, role in re.findall(rf"^ARC {re.escape(library)} (\S+) (\S+) (\S+)$", log, re.M):
            arcs.setdefault(pin, set()).add((source, role))

        faults = [f"missing pin {pin}" for pin in sorted(set(ports) - set(bits))]
        faults += [f"pin {pin} is not a port of the netlist" for pin in sorted(set(bits) - set(ports))]
        faults += [f"pin {pin} is {bits[pin][0]}, the netlist says {ports[pin]}" for pin in sorted(set(ports) & set(bits))
                   if bits[pin][0] != ports[pin]]
        faults += [f"no supply pin {supply}" for supply in SUPPLY_PINS if supply not in supplies]
        faults += [f"{clock} is not a clock pin" for clock in CLOCK_PORTS if not bits.get(clock, ("", False))[1]]

        # Expect checks at each timed input and a clock-to-output arc at each timed output
        timed = 0
        for pin, clocks in sorted(port_clocks.items()):
            for kind, clock in clocks:
                wanted = [(clock, "setup"), (clock, "hold")] if kind == "input" else [(clock, "Reg_Clk_to_Q")]
                missing = [role for source, role in wanted if (source, role) not in arcs.get(pin, set())]
                if missing:
                    faults.append(f"{pin} has no {' or '.join(missing)} arc from {clock}")
                timed += 1

        # Hold the model's supply voltage to its name
        # The temperature is only reported: the kit's fast memory views are at
        # -55 C and the cells' at -40 C, and the model states one of the two.
        corner = LIBERTY_CORNER.search(Path(path).name)
        text = read_text(path)
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)\s*;", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)\s*;", text)
        point = ""
        if corner is None:
            faults.append("the file name gives no corner")
        elif voltage is None or temperature is None:
            faults.append("no nominal voltage or temperature")
        else:
            role, volts, hundredths = corner.groups()
            point = f", made at {float(voltage.group(1)):g} V and {float(temperature.group(1)):g} C"
            if abs(float(voltage.group(1)) - float(f"{volts}.{hundredths}")) > 1e-6:
                faults.append(f"made at {voltage.group(1)} V, named for {volts}.{hundredths} V")
            delay = insertion_delay(text)
            if delay is None:
                faults.append(f"no clock tree path at {CLOCK_PORTS[0]}")
            else:
                delays[role] = delay
        results.append((name, faults, f"{len(bits)} pins and {', '.join(sorted(supplies))}, "
                                      f"arcs at {timed} timed ports{point}"))

    if all(role in delays for role in CORNER_ORDER):
        faults = []
        for slower, faster in zip(CORNER_ORDER, CORNER_ORDER[1:]):
            if not delays[slower] > delays[faster]:
                faults.append(f"{slower} {delays[slower]:.3f} ns is not above {faster} {delays[faster]:.3f} ns")
        results.append(("liberty corners", faults, "clock insertion " + ", ".join(
            f"{role} {delays[role]:.3f} ns" for role in CORNER_ORDER)))
    return results


SPEF_SCRIPT = """
foreach path [list {libraries}] {{
    read_liberty $path
}}
read_verilog {netlist}
link_design {design}

foreach path [list {spefs}] {{
    puts "SPEF $path"
    read_spef $path
    set listing ""
    with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
    foreach line [split $report "\\n"] {{
        if {{[regexp {{^Found (\\d+) (unannotated|partially unannotated) drivers}} $line -> count kind]}} {{
            puts "COUNT [string map {{" " _}} $kind] $count"
            set listing $kind
            continue
        }}
        set name [string map {{"\\\\" ""}} [string trim $line]]
        if {{$name eq "" || $listing ne "unannotated"}} {{
            continue
        }}
        set driver [get_pins -quiet $name]
        if {{$driver eq ""}} {{
            set driver [get_ports -quiet $name]
        }}
        if {{$driver eq ""}} {{
            puts "UNKNOWN $name"
            continue
        }}
        set net [get_nets -quiet -of_objects $driver]
        set loads 0
        if {{$net ne ""}} {{
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }}
        puts "UNANNOTATED $loads $name"
    }}
}}

foreach path [list {sdcs}] {{
    puts "SDC $path"
    read_sdc -mode [file rootname [file tail $path]] $path
    puts "END SDC"
}}
puts "DONE"
"""


def check_spef_and_sdc(args, work):
    # Read the netlist, each corner's parasitics and the constraints in the timer
    print(f"check_views: reading {Path(args.netlist).name}, {len(args.spef)} parasitics files "
          f"and {len(args.sdc)} constraint files in the timer")
    script = SPEF_SCRIPT.format(libraries=tcl_list(args.cell_liberty), netlist=Path(args.netlist).resolve(),
                                design=DESIGN, spefs=tcl_list(args.spef), sdcs=tcl_list(args.sdc))
    log = sta(script, work, "parasitics")
    sections = re.split(r"^(SPEF|SDC) (\S+)$", log, flags=re.M)
    found = {}
    for index in range(1, len(sections) - 2, 3):
        found[Path(sections[index + 1]).resolve()] = sections[index + 2]
    faults = [f"timer: {line}" for line in re.findall(r"^(?:Warning|Error).*$", sections[0], re.M)]
    results = [("netlist", faults, f"{Path(args.netlist).name} linked on {len(args.cell_liberty)} libraries")]

    for path in args.spef:
        name = f"parasitics {Path(path).name}"
        text = found.get(Path(path).resolve())
        if text is None:
            results.append((name, ["the timer did not read it"], ""))
            continue
        header = read_text_head(path)
        faults = []
        if f'*DESIGN "{DESIGN}"' not in header:
            faults.append(f"the file is not of {DESIGN}")
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", header, re.M)
        counts = dict(re.findall(r"^COUNT (\S+) (\d+)$", text, re.M))
        if set(counts) != {"unannotated", "partially_unannotated"}:
            faults.append("the timer gave no annotation report")
        loaded = [line for line in re.findall(r"^UNANNOTATED (\d+) (\S+)$", text, re.M) if int(line[0]) > 0]
        faults += [f"{driver} drives {loads} loads without parasitics" for loads, driver in loaded]
        faults += [f"unknown driver {driver}" for driver in re.findall(r"^UNKNOWN (\S+)$", text, re.M)]
        if int(counts.get("partially_unannotated", 0)) > 0:
            faults.append(f"{counts['partially_unannotated']} drivers partly without parasitics")
        faults += [f"timer: {line}" for line in re.findall(r"^(?:Warning|Error).*$", text, re.M)]
        unloaded = int(counts.get("unannotated", 0)) - len(loaded)
        results.append((name, faults, f"every loaded net annotated ({unloaded} drivers without loads), "
                                      f"capacitance unit {' '.join(unit.groups()) if unit else 'missing'}"))

    for path in args.sdc:
        name = f"constraints {Path(path).name}"
        text = found.get(Path(path).resolve())
        if text is None or "END SDC" not in text:
            results.append((name, ["the timer did not read it to the end"], ""))
            continue
        faults = [f"timer: {line}" for line in re.findall(r"^(?:Warning|Error).*$", text, re.M)]
        commands = sum(1 for line in read_text(path).splitlines() if re.match(r"^[a-z_]+\s", line))
        results.append((name, faults, f"{commands} commands read on the netlist without a warning"))
    return results


SDF_SCRIPT = """
set view_corner {corner}
source {{{libraries}}}
read_verilog {{{netlist}}}
link_design {design}
puts "SDF READ"
if {{[catch {{read_sdf {{{sdf}}}}} message]}} {{
    puts "SDF ERROR [string map {{"\\n" " "}} $message]"
}}
puts "SDF REPORT delay"
report_annotated_delay -cell -net -from_in_ports -to_out_ports -constant_arcs -report_unannotated -max_lines {listed}
puts "SDF REPORT check"
report_annotated_check -setup -hold -recovery -removal -nochange -width -period -max_skew -constant_arcs \\
    -report_unannotated -max_lines {listed}
puts "DONE"
"""
MISSING_OBJECT = re.compile(r"^Warning \d+: .* line (\d+), (instance|pin) (.+) not found\.$")
REPORT_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d+)\s+(\d+)$")
CONSTANT_ROW = re.compile(r"^constant arcs\s+(\d+)\s+(\d+)$")
TOTAL_ROW = re.compile(r"^\s+(\d+)\s+(\d+)\s+(\d+)$")
REPORT_FRAME = re.compile(r"^(\s+Not\s*|(Delay|Check) type\s+Total\s+Annotated\s+Annotated|-+|Unannotated Arcs)$")
REQUIRED_ROWS = {"delay": ["cell arcs", "internal net arcs"], "check": ["cell setup arcs", "cell hold arcs"]}


def read_annotation_report(kind, text):
    # Read one annotation table with its list of arcs left out
    # Every line must be a part of the table or a listed arc, so that a report
    # the timer words differently fails instead of passing unread.
    faults = []
    rows = {}
    total = None
    listed = []
    in_list = False
    for line in text.splitlines():
        if not line.strip():
            continue
        if in_list:
            listed.append(line.strip())
            continue
        if line == "Unannotated Arcs":
            in_list = True
            continue
        if REPORT_FRAME.match(line):
            continue
        match = CONSTANT_ROW.match(line)
        if match:
            _, missing = (int(value) for value in match.groups())
            if missing:
                faults.append(f"{missing} {kind} arcs held by constants not annotated")
            continue
        match = REPORT_ROW.match(line)
        if match:
            name, *counts = match.groups()
            rows[name] = tuple(int(value) for value in counts)
            continue
        match = TOTAL_ROW.match(line)
        if match and total is None:
            total = tuple(int(value) for value in match.groups())
            continue
        faults.append(f"unparsed line in the {kind} report: '{line.strip()}'")
    if total is None:
        return [f"no {kind} report totals"], None
    faults += [f"no row '{name}' in the {kind} report" for name in REQUIRED_ROWS[kind] if name not in rows]
    for name, (count, annotated, missing) in rows.items():
        if annotated + missing != count:
            faults.append(f"{name}: {annotated} and {missing} do not add up to {count}")
        if missing:
            faults.append(f"{name}: {missing} of {count} not annotated")
    if tuple(sum(row[index] for row in rows.values()) for index in range(3)) != total:
        faults.append(f"the {kind} report's rows do not add up to its totals")
    if total[0] == 0:
        faults.append(f"the {kind} report counts no arcs")
    faults += [f"not annotated: {' '.join(arc.split())}" for arc in listed[:LISTED_ARCS]]
    return faults, total


def check_sdf(args, work):
    # Read each corner's SDF back into the timer on the netlist and that corner's libraries
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set, so the memories' Liberty cannot be found")
    os.environ["KIT_DIR"] = str(Path(args.kit_dir).resolve())
    results = []
    for path in args.sdf:
        name = f"sdf {Path(path).name}"
        corner = SDF_CORNER.search(Path(path).name)
        if corner is None:
            results.append((name, ["the file name gives no corner"], ""))
            continue
        corner = corner.group(1)
        header = read_text_head(path, 1000)
        divider = re.search(r"\(DIVIDER\s+(\S)\s*\)", header)
        faults = []
        if not re.search(rf'\(DESIGN\s+"{DESIGN}"\)', header):
            faults.append(f"the file is not of {DESIGN}")
        print(f"check_views: reading {path} back in the timer at {corner}")
        log = sta(SDF_SCRIPT.format(corner=corner, libraries=CORNER_LIBRARIES, netlist=Path(args.netlist).resolve(),
                                    design=DESIGN, sdf=Path(path).resolve(), listed=LISTED_ARCS),
                  work, f"sdf_{corner}")
        sections = re.split(r"^(?:SDF )?(READ|REPORT delay|REPORT check|DONE)$", log, flags=re.M)
        parts = dict(zip(sections[1::2], sections[2::2]))
        if set(parts) != {"READ", "REPORT delay", "REPORT check", "DONE"}:
            results.append((name, faults + ["the timer did not reach every report"], ""))
            continue
        faults += [f"timer: {line}" for line in re.findall(r"^(?:Warning|Error).*$", sections[0], re.M)]

        # Count the instances and pins that the reader could not find
        missing = {"instance": [], "pin": []}
        for line in parts["READ"].splitlines():
            if not line.strip():
                continue
            match = MISSING_OBJECT.match(line)
            if match:
                missing[match.group(2)].append(f"{match.group(3)} (line {match.group(1)})")
            elif line.startswith("SDF ERROR "):
                faults.append(f"the reader stopped: {line[len('SDF ERROR '):]}")
            else:
                faults.append(f"timer: {line.strip()}")
        for kind, objects in missing.items():
            if objects:
                faults.append(f"{len(objects)} {kind}{'s' if len(objects) > 1 else ''} not found, "
                              f"first {objects[0]}")

        # Hold every arc of the netlist to an annotated value
        delay_faults, delays = read_annotation_report("delay", parts["REPORT delay"])
        check_faults, checks = read_annotation_report("check", parts["REPORT check"])
        faults += delay_faults + check_faults
        note = ""
        if delays and checks:
            note = (f"{delays[1]} of {delays[0]} delay arcs and {checks[1]} of {checks[0]} timing checks annotated "
                    f"at {corner}, every instance found, divider {divider.group(1) if divider else 'unstated'}")
        results.append((name, faults, note))
    return results


def check_layout(args, die):
    # Open the layout and compare its top cell with the abstract
    print(f"check_views: reading {args.gds}")
    try:
        import klayout.db
    except ImportError:
        raise CheckError("the klayout module is not installed for this Python")
    layout = klayout.db.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return [("layout", [f"top cells {', '.join(tops) or 'none'}, not {DESIGN} alone"], "")]
    box = layout.top_cells()[0].dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    faults = []
    if (round(box.left, 3), round(box.bottom, 3)) != (0, 0) or size != die:
        faults.append(f"extent {box}, die 0,0 to {die[0]},{die[1]}")
    return [("layout", faults, f"top cell {DESIGN}, {size[0]} x {size[1]} um, equal to the die")]


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off view back and hold it to the final layout.")
    parser.add_argument("--netlist", required=True, help="hand-off netlist, whose ports every view must have")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--work", required=True, help="folder for the tools' scripts and logs")
    parser.add_argument("--cell-liberty", action="append", default=[], help="cell and memory Liberty of one corner")
    parser.add_argument("--lef", help="abstract")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF, for the pins' antenna areas")
    parser.add_argument("--liberty", action="append", default=[], help="timing model")
    parser.add_argument("--spef", action="append", default=[], help="parasitics of one corner")
    parser.add_argument("--sdc", action="append", default=[],
                        help="written constraints; the first gives each port's clock for the models' arcs")
    parser.add_argument("--gds", help="layout")
    parser.add_argument("--sdf", action="append", default=[], help="delays of one corner, named rank_match_CORNER.sdf")
    parser.add_argument("--kit-dir", help="folder of the restricted cell Liberty, for reading the SDF back")
    args = parser.parse_args()
    work = Path(args.work)

    try:
        print(f"check_views: reading {args.netlist} and {args.def_path}")
        ports = read_ports(args.netlist)
        die = read_die(args.def_path)
        print(f"check_views: {len(ports)} ports, die {die[0]} x {die[1]} um")
        results = []
        if args.lef:
            results += check_abstract(args, ports, die, work)
            if not args.cell_lef:
                raise CheckError("the abstract's antenna areas need the cells' LEF")
            results += check_antennas(args, ports)
        if args.liberty:
            if not args.sdc:
                raise CheckError("the timing models need the constraints for each port's clock")
            results += check_liberty(args, ports, read_port_clocks(args.sdc[0]), work)
        if args.spef or args.sdc:
            if not args.cell_liberty:
                raise CheckError("the parasitics and constraints need the cells' Liberty")
            results += check_spef_and_sdc(args, work)
        if args.sdf:
            if not args.kit_dir:
                raise CheckError("reading the SDF back needs the restricted cell Liberty's folder")
            results += check_sdf(args, work)
        if args.gds:
            results += check_layout(args, die)
        if not results:
            raise CheckError("no view was given")
    except CheckError as error:
        print(f"check_views: ERROR {error}")
        return 1

    failed = 0
    for name, faults, note in results:
        if faults:
            failed += 1
            for fault in faults:
                print(f"check_views: FAIL {name}: {fault}")
        else:
            print(f"check_views: PASS {name}: {note}")
    if failed:
        print(f"check_views: {failed} of {len(results)} checks failed")
        return 1
    print(f"check_views: all {len(results)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
