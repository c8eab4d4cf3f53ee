#!/usr/bin/env python3
# Abstract comparison between releases
import argparse
import re
import sys
from pathlib import Path


def sections(path):
    # Split the abstract into outline, pins and obstructions, leaving out antenna figures
    text = Path(path).read_text()
    macro = re.search(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S)
    if not macro:
        raise SystemExit(f"compare_abstracts: {path}: no MACRO")
    body = macro.group(2)
    result = {}
    outline = [line.strip() for line in body.splitlines() if re.match(r"\s*(CLASS|ORIGIN|SIZE|SYMMETRY|SITE)\b", line)]
    result["outline"] = outline
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
        lines = [line.strip() for line in pin.group(2).splitlines()
                 if line.strip() and not line.strip().startswith("ANTENNA")]
        result[f"pin {pin.group(1)}"] = lines
    obstruction = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", body, re.S)
    result["obstructions"] = [line.strip() for line in obstruction.group(1).splitlines()] if obstruction else []
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's abstract with the release's.")
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    arguments = parser.parse_args()
    release = sections(arguments.release)
    eco = sections(arguments.eco)
    failures = 0
    for key in sorted(set(release) | set(eco)):
        if release.get(key) != eco.get(key):
            print(f"compare_abstracts: FAIL {key} differs")
            failures += 1
    pins = sum(1 for key in release if key.startswith("pin "))
    print(f"compare_abstracts: {pins} pins, {len(release['obstructions'])} obstruction lines and the outline compared")
    if failures:
        print(f"compare_abstracts: FAIL {failures} sections differ")
        return 1
    print("compare_abstracts: pins, obstructions and outline equal release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
