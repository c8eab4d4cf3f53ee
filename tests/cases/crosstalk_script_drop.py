#!/usr/bin/env python3
# Crosstalk timer script without one reading
import argparse
import sys
from pathlib import Path

CHECKS_LINE = "set checks $::env(READING_CHECKS)\n"


def log(message):
    sys.stdout.write(f"crosstalk_script_drop: {message}\n")
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(
        description="Copy the crosstalk check's timer script so that its sessions at one corner leave one check out.")
    parser.add_argument("--script", type=Path, default=Path("flow/crosstalk_estimate.tcl"))
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--check", required=True, choices=["setup", "hold"])
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Replace the line that takes the checks from the check's settings
    text = arguments.script.read_text()
    if text.count(CHECKS_LINE) != 1:
        raise SystemExit(f"crosstalk_script_drop: {arguments.script} has no single line '{CHECKS_LINE.strip()}'")
    kept = f"[lsearch -all -inline -not $::env(READING_CHECKS) {arguments.check}]"
    replacement = f'set checks [expr {{$corner eq "{arguments.corner}" ? {kept} : $::env(READING_CHECKS)}}]\n'
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text.replace(CHECKS_LINE, replacement))
    log(f"wrote {arguments.out}, which leaves {arguments.check} out at {arguments.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
