#!/usr/bin/env python3
# Crosstalk estimate report
import argparse
import re
import sys
from pathlib import Path

GROUPS = ["register to register", "memory to register", "input to register", "register to output",
          "register to memory"]


class ReportError(Exception):
    pass


def read_figures(path, reading, spef):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"no figures in {path}")
    if len(lines) < 2 or lines[-1] != "end" or not lines[0].startswith(f"reading {reading} "):
        raise ReportError(f"{path} is cut short or holds another reading")
    if not lines[0].endswith(f" parasitics {spef}"):
        raise ReportError(f"{path} read other parasitics than {spef}")
    figures = {"title": lines[0], "group": {}, "none": []}
    for number, line in enumerate(lines[1:-1], 2):
        group = re.match(r"group \{(.+?)\} (-?\d+\.\d+) (\S+) (\S+)$", line)
        missing = re.match(r"none \{(.+?)\}$", line)
        worst = re.match(r"worst (-?\d+\.\d+) failing (\d+) total (-?\d+\.\d+)$", line)
        if group:
            name, slack, start, end = group.groups()
            figures["group"][name] = (float(slack), start, end)
        elif missing:
            figures["none"].append(missing.group(1))
        elif worst:
            figures["worst"] = float(worst.group(1))
            figures["failing"] = int(worst.group(2))
            figures["total"] = float(worst.group(3))
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    if "worst" not in figures:
        raise ReportError(f"{path} gives no worst slack")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Compare each path group's worst setup slack under the crosstalk estimate with the plain reading.")
    parser.add_argument("--plain", type=Path, required=True)
    parser.add_argument("--crosstalk", type=Path, required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        plain = read_figures(arguments.plain, "plain", arguments.spef)
        estimate = read_figures(arguments.crosstalk, "crosstalk", arguments.spef)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # Keep the groups in order, and fail on one that either reading lacks
    problems = [f"no {name} path in the {reading} reading" for reading, figures in (("plain", plain),
                ("crosstalk", estimate)) for name in GROUPS if name not in figures["group"]]
    others = [name for name in estimate["group"] if name not in GROUPS]
    problems += [f"{name} only in the crosstalk reading" for name in others if name not in plain["group"]]
    problems += [f"{name} only in the plain reading" for name in plain["group"] if name not in estimate["group"]]
    names = [name for name in GROUPS + others if name in plain["group"] and name in estimate["group"]]

    # Write the table, then each worst path under the estimate
    width = max(len(name) for name in names) + 2
    lines = [
        "Crosstalk estimate, worst setup slack at the slow corner (ns)",
        "",
        "ESTIMATE: the router's coupling estimate on the plain reading, without its data derate. Sign-off reads",
        "no crosstalk, so these figures bound no check and are no sign-off figures.",
        "",
        f"Plain:      {plain['title']}",
        f"Estimate:   {estimate['title']}",
        "",
        f"{'Group':<{width}}{'Plain':>9}{'Estimate':>10}{'Change':>9}",
        "-" * (width + 28),
    ]
    for name in names:
        before = plain["group"][name][0]
        after = estimate["group"][name][0]
        lines.append(f"{name:<{width}}{before:>9.3f}{after:>10.3f}{after - before:>9.3f}")
    lines.append(f"{'worst of all':<{width}}{plain['worst']:>9.3f}{estimate['worst']:>10.3f}"
                 f"{estimate['worst'] - plain['worst']:>9.3f}")
    lines.append(f"{'ends below zero':<{width}}{plain['failing']:>9d}{estimate['failing']:>10d}")
    lines.append(f"{'their sum':<{width}}{plain['total']:>9.3f}{estimate['total']:>10.3f}")
    lines += ["", "Worst path of each group, estimate (plain where it differs)", ""]
    for name in names:
        _, start, end = estimate["group"][name]
        lines.append(f"{name:<{width}}{start} -> {end}")
        _, plain_start, plain_end = plain["group"][name]
        if (plain_start, plain_end) != (start, end):
            lines.append(f"{'':<{width}}plain: {plain_start} -> {plain_end}")
    for reading, figures in (("plain", plain), ("crosstalk", estimate)):
        for name in figures["none"]:
            lines.append(f"no path in {name}, {reading} reading")
    lines += [f"FAIL {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    print(text, end="")
    print(f"crosstalk_report: wrote {arguments.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
