#!/usr/bin/env python3
# Timer sessions of the hand-off views
import os
import re
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "rank_match"
TIMER_SECONDS = 1200


class ReportError(Exception):
    pass


def add_view_arguments(parser, sdc, work):
    parser.add_argument("--views-dir", type=Path, default=Path("build/views"))
    parser.add_argument("--sdc", type=Path, default=Path(sdc))
    parser.add_argument("--kit-dir", type=Path, default=Path("build/kit"))
    parser.add_argument("--tech-lef", type=Path, default=Path(os.environ.get(
        "TECH_LEF", "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")))
    parser.add_argument("--work", type=Path, default=Path(work))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "typ", "fast"])
    parser.add_argument("--threads", type=int, default=4)


def time_corner(corner, arguments, threads, script, sdc_variable, log):
    # Run one corner's session and return the files it wrote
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
                       KIT_DIR=str(arguments.kit_dir), TECH_LEF=str(arguments.tech_lef), FIGURES=str(figures),
                       PATHS=str(reports))
    environment[sdc_variable] = str(arguments.sdc)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    log(f"{corner}: timing {arguments.views_dir}/{DESIGN}.v with {DESIGN}_{corner}.spef and {arguments.sdc}")
    _, seconds = run_session(command, folder, environment, corner)
    log(f"{corner}: timer finished in {seconds:.0f} s")
    return figures, reports


def run_session(command, folder, environment, corner):
    # Run one timer session into folder/timer.log and return its text and time
    # A session that exits badly or prints an error or warning fails.
    started = time.monotonic()
    with open(folder / "timer.log", "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMER_SECONDS)
        except FileNotFoundError:
            raise ReportError(f"the timer ({command[0]}) is not installed")
        except subprocess.TimeoutExpired:
            raise ReportError(f"{corner}: the timer did not finish in {TIMER_SECONDS} s")
    text = (folder / "timer.log").read_text()
    if result.returncode != 0 or re.search(r"^\[?(error|warning)\b", text, re.M | re.I):
        tail = "\n".join(text.splitlines()[-5:])
        raise ReportError(f"{corner}: the timer stopped or warned (exit {result.returncode}), "
                          f"see {folder}/timer.log:\n{tail}")
    return text, time.monotonic() - started


def end_report(problems, passed, started, log):
    # Print each problem, or the passing line, and return the exit code
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(passed)
    log(f"finished in {time.monotonic() - started:.0f} s")
    return 1 if problems else 0


def time_corners(arguments, read_corner):
    # Time each corner in a session of its own, side by side
    # read_corner(corner, threads) runs one session and reads its files. The
    # result maps each corner to its figures, or None after printing the errors.
    threads = max(1, arguments.threads // len(arguments.corners))
    results = {}
    with ThreadPoolExecutor(max_workers=len(arguments.corners)) as pool:
        jobs = {corner: pool.submit(read_corner, corner, threads) for corner in arguments.corners}
        for corner, job in jobs.items():
            try:
                results[corner] = job.result()
            except ReportError as error:
                results[corner] = error
    errors = [str(result) if str(result).startswith(f"{corner}:") else f"{corner}: {result}"
              for corner, result in results.items() if isinstance(result, ReportError)]
    for error in errors:
        print(f"FAIL {error}")
    return None if errors else results
