#!/usr/bin/env python3
# Crosstalk check of the final layout
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from speed_grades import TableError, field, read_table

ROOT = Path(__file__).resolve().parent.parent
INTERFACE_GROUPS = ["register to register", "memory to register", "input to register", "register to output",
                    "register to memory"]
READINGS = ["plain", "crosstalk"]
CORNERS = {"slow": ("slow_1p08V_125C", ["setup", "hold"]), "fast": ("fast_1p32V_m40C", ["setup", "hold"])}
KINDS = [("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast")]
SESSION_SECONDS = 1800
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
INDEX = re.compile(r"\[\d+\]")
TIMED = r"(port|memory|cell) (\S+)"
LINES = {
    "scene": re.compile(r"scene (\S+) (\S+)$"),
    "no scene": re.compile(r"none scene \{(.+)\}$"),
    "message": re.compile(r"message \{(\S+)\} \{(.*)\}$"),
    "nets": re.compile(r"nets loaded (\d+) dangling (\d+)$"),
    "bare": re.compile(r"bare \{(\S+)\} (max|min) (\d+) \{(.*)\}$"),
    "annotation": re.compile(r"annotation scene (\S+) unannotated (\d+) partial (\d+) loaded (\d+) \{(.*)\}$"),
    "annotation unread": re.compile(r"annotation unread$"),
    "group": re.compile(r"group \{(\S+)\} (setup|hold) \{(.+?)\} (-?\d+\.\d+) (\d+) (-?\d+\.\d+) (\S+) (\S+)$"),
    "no path": re.compile(r"none \{(\S+)\} (setup|hold) \{(.+)\}$"),
    "end": re.compile(r"end \{(\S+)\} (setup|hold) (-?\d+\.\d+) \{(.+?)\} (\S+) (\S+) " + TIMED + " " + TIMED + "$"),
    "ends": re.compile(r"ends \{(\S+)\} (setup|hold) (\d+) worst (-?\d+\.\d+)$"),
}


class CheckError(Exception):
    pass


def log(message):
    sys.stdout.write(f"crosstalk_report: {message}\n")
    sys.stdout.flush()


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def digest(path, kind):
    hasher = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def config_modes(config):
    # Collect the modes that a sign-off configuration and its includes time
    modes = []
    pending = [ROOT / "signoff" / f"{config}.toml"]
    while pending:
        path = pending.pop(0)
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        includes = data.get("include", [])
        pending += [ROOT / name for name in ([includes] if isinstance(includes, str) else includes)]
        modes += [mode["name"] for mode in data.get("mode", []) if mode["name"] not in modes]
    if not modes:
        raise CheckError(f"signoff/{config}.toml names no mode")
    return modes


def spef_summary(path):
    # Count the nets of a parasitics file and check that it ends whole
    design = None
    nets = 0
    ends = 0
    last = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            if line.strip():
                last = line.strip()
    return {"design": design, "nets": nets, "ends": ends, "last": last}


def check_extraction(grade, config, folder, arguments, problems):
    # Hold the sign-off's extraction to the layout that the timer reads
    spefs = {}
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError):
        problems.append(f"grade {grade}: no readable sign-off report at {report_path}; "
                        f"run signoff run signoff/{config}.toml --only parasitics --out {folder}")
        return spefs
    status = report.get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        problems.append(f"grade {grade}: the sign-off's parasitics check in {report_path} is {status}, not pass")
    extracted = report.get("inputs", {}).get(str(arguments.def_file))
    if extracted is None:
        problems.append(f"grade {grade}: {report_path} names no input {arguments.def_file}")
    elif extracted != arguments.def_sha256:
        problems.append(f"grade {grade}: the sign-off extracted another DEF than {arguments.def_file} "
                        f"(sha256 {extracted[:12]} against {arguments.def_sha256[:12]})")
    database_time = arguments.database.stat().st_mtime
    for corner, (library, _) in CORNERS.items():
        spef = folder / "parasitics" / f"{library}.spef"
        if not spef.is_file():
            problems.append(f"grade {grade}: no {corner} parasitics at {spef}")
            continue
        summary = spef_summary(spef)
        faults = []
        if summary["design"] != "rank_match":
            faults.append(f"its design is {summary['design']}, not rank_match")
        if summary["nets"] == 0 or summary["last"] != "*END" or summary["ends"] != summary["nets"]:
            faults.append(f"it is cut short ({summary['nets']} nets, {summary['ends']} ends, "
                          f"last line '{summary['last'][:40]}')")
        if spef.stat().st_mtime < database_time:
            faults.append(f"it is older than {arguments.database}")
        for fault in faults:
            problems.append(f"grade {grade} {corner}: {spef}: {fault}")
        if not faults:
            spefs[corner] = (spef, summary)
    return spefs


def run_session(grade, corner, reading, spef, arguments):
    # Time one corner in one reading, in a session of its own
    folder = arguments.work / grade
    folder.mkdir(parents=True, exist_ok=True)
    stem = folder / f"{corner}_{reading}"
    figures = stem.with_suffix(".txt")
    paths = Path(f"{stem}_paths.rpt")
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, SPEED_GRADE=grade, TIMING_READING=reading, READING_CORNER=corner,
                       READING_CHECKS=" ".join(CORNERS[corner][1]), READING_SPEF=str(spef),
                       PNR_STAGE_DB=str(arguments.database), FIGURES=str(figures), PATHS_REPORT=str(paths))
    command = shlex.split(arguments.timer) + [str(arguments.script)]
    log(f"grade {grade} {corner} {reading}: timing {arguments.database} with {spef}")
    started = time.monotonic()
    with open(stem.with_suffix(".log"), "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=SESSION_SECONDS)
        except FileNotFoundError:
            raise CheckError(f"the timer {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the session did not finish in {SESSION_SECONDS} s, see {stem}.log")
    if result.returncode != 0:
        tail = " | ".join(stem.with_suffix(".log").read_text(errors="replace").splitlines()[-3:])
        raise CheckError(f"the session stopped with exit {result.returncode}, see {stem}.log: {tail}")
    log(f"grade {grade} {corner} {reading}: finished in {time.monotonic() - started:.0f} s")
    return read_figures(figures, f"reading {reading} grade {grade} corner {corner} parasitics {spef}"), paths


def read_figures(path, title):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise CheckError(f"the session wrote no figures to {path}")
    if len(lines) < 2 or lines[-1] != "end":
        raise CheckError(f"{path} is cut short")
    if lines[0] != title:
        raise CheckError(f"{path} holds another reading: '{lines[0]}'")
    figures = {"scenes": {}, "missing scenes": [], "messages": [], "bare": {}, "groups": {}, "empty": set(),
               "ends": {}, "counts": {}}
    for number, line in enumerate(lines[1:-1], 2):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINES.items() if pattern.match(line)),
                           (None, None))
        if kind == "scene":
            figures["scenes"][match[1]] = match[2]
        elif kind == "no scene":
            figures["missing scenes"].append(match[1])
        elif kind == "message":
            figures["messages"].append(f"{match[1]}: {match[2]}")
        elif kind == "nets":
            figures["loaded"], figures["dangling"] = int(match[1]), int(match[2])
        elif kind == "bare":
            figures["bare"][(match[1], match[2])] = (int(match[3]), match[4])
        elif kind == "annotation":
            figures["annotation"] = {"scene": match[1], "unannotated": int(match[2]), "partial": int(match[3]),
                                     "loaded": int(match[4]), "names": match[5]}
        elif kind == "annotation unread":
            figures["annotation"] = None
        elif kind == "group":
            mode, check, name = match[1], match[2], match[3]
            figures["groups"][(mode, check, name)] = {"worst": float(match[4]), "count": int(match[5]),
                                                      "sum": float(match[6]), "start": match[7], "end": match[8]}
        elif kind == "no path":
            figures["empty"].add((match[1], match[2], match[3]))
        elif kind == "end":
            figures["ends"].setdefault((match[1], match[2]), []).append({
                "slack": float(match[3]), "group": match[4], "start": match[5], "end": match[6],
                "from": end_class(match[7], match[8]), "to": end_class(match[9], match[10])})
        elif kind == "ends":
            figures["counts"][(match[1], match[2])] = (int(match[3]), float(match[4]))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    return figures


def end_class(kind, name):
    # Class a path's end by its register, memory or port
    name = name.replace("\\", "")
    if kind == "memory":
        return name
    return INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def check_session(label, corner, figures, modes, summary, problems):
    # Fail a session whose reading is incomplete
    for mode in figures["missing scenes"]:
        problems.append(f"{label}: mode {mode} has no scene at this corner")
    for mode in modes:
        if mode not in figures["scenes"]:
            problems.append(f"{label}: mode {mode} was not read")
    problems += [f"{label}: the parasitics drew a message, {message}" for message in figures["messages"]]
    if "loaded" not in figures:
        problems.append(f"{label}: no net count")
    elif figures["loaded"] != summary["nets"]:
        problems.append(f"{label}: the parasitics hold {summary['nets']} nets, the layout {figures['loaded']} "
                        f"loaded nets")
    for scene in figures["scenes"].values():
        for side in ("max", "min"):
            count, names = figures["bare"].get((scene, side), (None, ""))
            if count is None:
                problems.append(f"{label}: no wire count for scene {scene} {side}")
            elif count:
                problems.append(f"{label}: {plural(count, 'loaded net')} without wire in scene {scene} {side}, "
                                f"such as {names}")
    annotation = figures.get("annotation")
    if annotation is None:
        problems.append(f"{label}: the annotation report was not read")
    else:
        if annotation["loaded"]:
            problems.append(f"{label}: {plural(annotation['loaded'], 'driver')} of loaded nets without parasitics, "
                            f"such as {annotation['names']}")
        if annotation["partial"]:
            problems.append(f"{label}: {plural(annotation['partial'], 'driver')} with partial parasitics")
        if annotation["unannotated"] - annotation["loaded"] != figures.get("dangling"):
            problems.append(f"{label}: {annotation['unannotated'] - annotation['loaded']} drivers without "
                            f"parasitics on nets without load, where the layout has {figures.get('dangling')}")
    for mode, scene in figures["scenes"].items():
        for check in CORNERS[corner][1]:
            ends = figures["ends"].get((mode, check), [])
            count = figures["counts"].get((mode, check))
            if count is None:
                problems.append(f"{label}: no {check} ends listed in mode {mode}")
            elif count[0] != len(ends):
                problems.append(f"{label}: {len(ends)} of {count[0]} {check} ends below zero listed in mode {mode}")
            # Hold each path group's count to the ends listed in it
            groups = {end["group"] for end in ends}
            groups |= {name.removeprefix("path group ") for (group_mode, group_check, name) in figures["groups"]
                       if (group_mode, group_check) == (mode, check) and name.startswith("path group ")}
            for group in sorted(groups):
                listed = len({end["end"] for end in ends if end["group"] == group})
                counted = figures["groups"].get((mode, check, f"path group {group}"), {"count": 0})["count"]
                if listed != counted:
                    problems.append(f"{label}: path group {group} counts {counted} {check} ends below zero in mode "
                                    f"{mode}, the list {listed}")


def class_rows(ends):
    rows = {}
    for end in ends:
        row = rows.setdefault((end["from"], end["to"]), {"count": 0, "worst": 0.0, "sum": 0.0, "modes": set()})
        row["count"] += 1
        row["worst"] = min(row["worst"], end["slack"])
        row["sum"] += end["slack"]
        row["modes"].add(end["mode"])
    return sorted(rows.items(), key=lambda item: (-item[1]["count"], item[1]["worst"]))


def main():
    parser = argparse.ArgumentParser(
        description="Time the final layout on the sign-off's extraction with and without the router's coupling "
                    "estimate, at every speed grade, and fail on any end below zero in the crosstalk reading.")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--script", type=Path, default=Path("flow/crosstalk_estimate.tcl"))
    parser.add_argument("--database", type=Path, default=Path("build/pnr/6_final.odb"))
    parser.add_argument("--layout-def", type=Path, default=Path("build/pnr/6_final.def"))
    parser.add_argument("--def-file", type=Path, default=Path("build/pnr/final.def"))
    parser.add_argument("--parasitics-root", type=Path, default=Path("build/signoff"))
    parser.add_argument("--grades", nargs="+")
    parser.add_argument("--work", type=Path, default=Path("build/timing_check/crosstalk"))
    arguments = parser.parse_args()
    started = time.monotonic()
    problems = []

    # Read the grades and the layout
    try:
        table = read_table()
        grades = arguments.grades or list(table)
        configs = {grade: field(table, grade, "signoff") for grade in grades}
        periods = {grade: field(table, grade, "core_period") for grade in grades}
        modes = {grade: config_modes(configs[grade]) for grade in grades}
    except (OSError, TableError, CheckError) as error:
        print(f"FAIL {error}")
        return 1
    for path in (arguments.database, arguments.layout_def, arguments.def_file, arguments.script):
        if not path.is_file():
            print(f"FAIL missing {path}")
            return 1
    arguments.def_sha256 = digest(arguments.def_file, "sha256")
    if digest(arguments.layout_def, "sha256") != arguments.def_sha256:
        problems.append(f"{arguments.def_file} is not the DEF of {arguments.database} ({arguments.layout_def})")
    if arguments.layout_def.stat().st_mtime < arguments.database.stat().st_mtime:
        problems.append(f"{arguments.layout_def} is older than {arguments.database}, so it may be another layout's")
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Time each grade, corner and reading in a session of its own
    sessions = {}
    extractions = {}
    for grade in grades:
        folder = arguments.parasitics_root / f"{configs[grade]}.parasitics"
        spefs = check_extraction(grade, configs[grade], folder, arguments, problems)
        extractions[grade] = spefs
        for corner in CORNERS:
            if corner not in spefs:
                problems.append(f"grade {grade}: corner {corner} not read")
                continue
            spef, summary = spefs[corner]
            for reading in READINGS:
                label = f"grade {grade} corner {corner} {reading}"
                try:
                    figures, paths = run_session(grade, corner, reading, spef, arguments)
                except CheckError as error:
                    problems.append(f"{label}: {error}")
                    continue
                check_session(label, corner, figures, modes[grade], summary, problems)
                sessions[(grade, corner, reading)] = (figures, paths)

    # Fail a group that lacks a path where another reading has one
    present = {}
    for (grade, corner, reading), (figures, _) in sessions.items():
        for mode, check, name in figures["groups"]:
            present.setdefault((mode, check, name), set()).add((grade, corner, reading))
    for (grade, corner, reading), (figures, _) in sessions.items():
        for mode in figures["scenes"]:
            for check in CORNERS[corner][1]:
                for name in INTERFACE_GROUPS:
                    if (mode, check, name) not in figures["groups"]:
                        problems.append(f"grade {grade} corner {corner} {reading}: no {check} path for {name} "
                                        f"in mode {mode}")
                for (other_mode, other_check, name), where in present.items():
                    if (other_mode, other_check) == (mode, check) and (mode, check, name) not in figures["groups"] \
                            and name not in INTERFACE_GROUPS:
                        problems.append(f"grade {grade} corner {corner} {reading}: no {check} path for {name} "
                                        f"in mode {mode}, where {len(where)} other readings have one")
    empty = sorted({key for figures, _ in sessions.values() for key in figures["empty"]} - set(present))

    # Write the figures of each grade and reading kind
    lines = ["Crosstalk estimate of the final layout at every speed grade", "",
             "ESTIMATE. These figures are the router's coupling estimate at full weight on the sign-off's own",
             "extraction. The sign-off reads no crosstalk, so none of them is a sign-off figure. The check judges",
             "the crosstalk reading alone, and the plain reading stands beside it to show the coupling's share.", "",
             f"Layout: {arguments.database}, DEF {arguments.def_file} (md5 {digest(arguments.def_file, 'md5')})"]
    for grade in grades:
        lines.append(f"Grade {grade}: {periods[grade]} ns, configuration signoff/{configs[grade]}.toml, "
                     f"which times the modes {', '.join(modes[grade])}")
        for corner, (spef, summary) in extractions[grade].items():
            lines.append(f"  {corner}: {spef}, {summary['nets']} nets")
    lines.append("")
    failing = []
    for grade in grades:
        for check, corner in KINDS:
            plain = sessions.get((grade, corner, "plain"), ({}, None))[0]
            estimate = sessions.get((grade, corner, "crosstalk"), ({}, None))[0]
            if not estimate:
                lines += [f"Grade {grade}, {check} at {corner}: not read", ""]
                problems.append(f"grade {grade} {check} at {corner}: not read")
                continue
            title = f"Grade {grade}, {check} at {corner} (ns), modes read: {', '.join(estimate['scenes'])}"
            header = f"{'Group':<30}{'Mode':<7}{'Plain':>9}{'Below':>7}{'Crosstalk':>11}{'Below':>7}{'Sum':>10}"
            lines += [title, "", header, "-" * len(header)]
            names = INTERFACE_GROUPS + sorted({name for (_, c, name) in estimate["groups"]
                                               if c == check and name not in INTERFACE_GROUPS})
            for name in names:
                for mode in estimate["scenes"]:
                    after = estimate["groups"].get((mode, check, name))
                    before = plain.get("groups", {}).get((mode, check, name))
                    if after is None and before is None:
                        continue
                    row = f"{name:<30}{mode:<7}"
                    row += f"{before['worst']:>9.3f}{before['count']:>7d}" if before else f"{'none':>16}"
                    row += f"{after['worst']:>11.3f}{after['count']:>7d}{after['sum']:>10.3f}" if after \
                        else f"{'none':>28}"
                    lines.append(row)
            ends = [dict(end, mode=mode) for (mode, c), listed in estimate["ends"].items() if c == check
                    for end in listed]
            total = sum(count for (mode, c), (count, _) in estimate["counts"].items() if c == check)
            plain_total = sum(count for (mode, c), (count, _) in plain.get("counts", {}).items() if c == check)
            lines += [f"{'ends below zero':<37}{plain_total:>16d}{total:>18d}"
                      f"{sum(end['slack'] for end in ends):>10.3f}", ""]
            if ends:
                rows = class_rows(ends)
                width = max(len(start) for (start, _), _ in rows) + 2
                header = f"{'Start class':<{width}}{'End class':<40}{'Ends':>6}{'Worst':>9}{'Sum':>10}  Modes"
                lines += [f"Classes of the ends below zero, crosstalk reading", "", header, "-" * len(header)]
                for (start, end), row in rows:
                    lines.append(f"{start:<{width}}{end:<40}{row['count']:>6d}{row['worst']:>9.3f}{row['sum']:>10.3f}"
                                 f"  {', '.join(sorted(row['modes']))}")
                    failing.append(f"grade {grade} {check} at {corner}: {plural(row['count'], 'end')} from {start} "
                                   f"to {end} below zero, worst {row['worst']:.3f} ns")
                listed = sum(row["count"] for _, row in rows)
                lines += [f"{'all classes':<{width + 40}}{listed:>6d}", ""]
                if listed != total:
                    problems.append(f"grade {grade} {check} at {corner}: the classes hold {listed} of {total} ends "
                                    f"below zero")
                worst = min(ends, key=lambda end: end["slack"])
                problems.append(f"grade {grade} {check} at {corner}: {plural(total, 'end')} below zero in the "
                                f"crosstalk reading, worst {worst['slack']:.3f} ns from {worst['start']} to "
                                f"{worst['end']} in mode {worst['mode']}")
            elif total:
                problems.append(f"grade {grade} {check} at {corner}: {total} ends below zero but none listed")

    # Name the groups without a path and the worst path reports
    for mode, check, name in empty:
        lines.append(f"No {check} path in {name}, mode {mode}, in any reading")
    for (grade, corner, reading), (figures, paths) in sessions.items():
        moved = [key for key, group in figures["groups"].items() if reading == "crosstalk"
                 and (grade, corner, "plain") in sessions
                 and sessions[(grade, corner, "plain")][0]["groups"].get(key, {}).get("worst") != group["worst"]]
        if reading == "crosstalk" and (grade, corner, "plain") in sessions and not moved:
            problems.append(f"grade {grade} corner {corner}: the crosstalk reading moved no figure")
        lines.append(f"Worst paths, grade {grade} {corner} {reading}: {paths}")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in failing + problems]
    report = arguments.work / "report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    log(f"wrote {report} in {time.monotonic() - started:.0f} s")
    if failing or problems:
        return 1
    print("PASS every reading was made and no end is below zero in the crosstalk reading")
    return 0


if __name__ == "__main__":
    sys.exit(main())
