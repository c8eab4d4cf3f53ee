#!/usr/bin/env python3
# Test-mode reset release timing
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "rank_match"
SCRIPT = Path(__file__).resolve().parent / "reset_release_timing.tcl"
RELEASES = ["rst_n to the count gate", "rst_n", "ring_rst_n"]
TIMER_SECONDS = 1200


class ReportError(Exception):
    pass


def log(message):
    sys.stdout.write(f"reset_release_timing: {message}\n")
    sys.stdout.flush()


def run_corner(corner, arguments, threads):
    folder = arguments.work / corner
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / "figures.txt"
    figures.unlink(missing_ok=True)
    reports = folder / "paths.rpt"
    reports.unlink(missing_ok=True)
    for path in (arguments.views_dir / f"{DESIGN}.v", arguments.views_dir / f"{DESIGN}_{corner}.spef", arguments.sdc,
                 arguments.tech_lef):
        if not path.is_file():
            raise ReportError(f"{corner}: missing {path}")
    environment = dict(os.environ, VIEW_CORNER=corner, VIEWS_DIR=str(arguments.views_dir),
                       SHIFT_SDC=str(arguments.sdc), KIT_DIR=str(arguments.kit_dir), TECH_LEF=str(arguments.tech_lef),
                       FIGURES=str(figures), PATHS=str(reports))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
    log(f"{corner}: timing {arguments.views_dir}/{DESIGN}.v with {DESIGN}_{corner}.spef and {arguments.sdc}")
    started = time.monotonic()
    with open(folder / "timer.log", "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMER_SECONDS)
        except FileNotFoundError:
            raise ReportError("the timer (openroad) is not installed")
        except subprocess.TimeoutExpired:
            raise ReportError(f"{corner}: the timer did not finish in {TIMER_SECONDS} s")
    text = (folder / "timer.log").read_text()
    if result.returncode != 0 or re.search(r"^\[?(error|warning)\b", text, re.M | re.I):
        tail = "\n".join(text.splitlines()[-5:])
        raise ReportError(f"{corner}: the timer stopped or warned (exit {result.returncode}), "
                          f"see {folder}/timer.log:\n{tail}")
    log(f"{corner}: timer finished in {time.monotonic() - started:.0f} s")
    return read_figures(figures)


def read_figures(path):
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"the timer wrote no figures to {path}")
    if not lines or lines[-1] != "end" or not lines[0].startswith("corner "):
        raise ReportError(f"{path} is cut short")
    figures = {"path": {}, "missing": []}
    for number, line in enumerate(lines[1:-1], 2):
        try:
            if line.startswith("path "):
                name, rest = re.match(r"path \{(.+?)\} (.*)", line).groups()
                check, slack, delay, start, end = rest.split()
                figures["path"][(name, check)] = (float(slack), float(delay), start, end)
            elif line.startswith("none "):
                figures["missing"].append(line[5:])
            else:
                raise ValueError
        except (ValueError, AttributeError):
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Report the setup and hold slack of the reset releases in test mode, as shift mode times them.")
    parser.add_argument("--views-dir", type=Path, default=Path("build/views"))
    parser.add_argument("--sdc", type=Path, default=Path("constraints/rank_match.shift.sdc"))
    parser.add_argument("--kit-dir", type=Path, default=Path("build/kit"))
    parser.add_argument("--tech-lef", type=Path, default=Path(os.environ.get(
        "TECH_LEF", "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")))
    parser.add_argument("--work", type=Path, default=Path("build/timing_check/reset_release"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "typ", "fast"])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc.resolve()
    log(f"grade {os.environ.get('SPEED_GRADE', 'unset')}, constraints {arguments.sdc}")

    # Time each corner in a session of its own
    started = time.monotonic()
    threads = max(1, arguments.threads // len(arguments.corners))
    results = {}
    with ThreadPoolExecutor(max_workers=len(arguments.corners)) as pool:
        jobs = {corner: pool.submit(run_corner, corner, arguments, threads) for corner in arguments.corners}
        for corner, job in jobs.items():
            try:
                results[corner] = job.result()
            except ReportError as error:
                results[corner] = error
    errors = [str(result) if str(result).startswith(f"{corner}:") else f"{corner}: {result}"
              for corner, result in results.items() if isinstance(result, ReportError)]
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    # Print the worst path of each release
    problems = []
    corners = arguments.corners
    width = max([len(figure[3]) for corner in corners for figure in results[corner]["path"].values()] + [5]) + 2
    header = f"{'Release':<25}{'Check':<7}{'Corner':<8}{'Slack (ns)':>11}{'Delay (ns)':>12}  {'Start':<12}{'End':<{width}}"
    print()
    print(header)
    print("-" * len(header))
    for name in RELEASES:
        for check in ("setup", "hold"):
            for corner in corners:
                figure = results[corner]["path"].get((name, check))
                if figure is None:
                    problems.append(f"{corner}: no {check} path from {name}")
                    print(f"{name:<25}{check:<7}{corner:<8}{'none':>11}")
                    continue
                slack, delay, start, end = figure
                print(f"{name:<25}{check:<7}{corner:<8}{slack:>11.3f}{delay:>12.3f}  {start:<12}{end}")
                if slack < 0:
                    problems.append(f"{corner}: {check} slack {slack:.3f} ns from {name}, {start} to {end}")
    for corner in corners:
        problems += [f"{corner}: no {item}" for item in results[corner]["missing"] if not item.startswith("path ")]
    print()
    print(f"Path reports: {', '.join(str(arguments.work / corner / 'paths.rpt') for corner in corners)}")
    print()

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("reset release: every release meets setup and hold in shift mode")
    log(f"finished in {time.monotonic() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
