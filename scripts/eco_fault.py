#!/usr/bin/env python3
# Planted fault of the ECO's patched copy
import argparse
import difflib
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def progress(message):
    print(f"eco_fault: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write a release fault patch again as a patch of the ECO's copy.")
    parser.add_argument("--source-root", required=True, type=Path, help="folder of the patched copy")
    parser.add_argument("--patch", required=True, type=Path, help="release fault patch, for patch -p1 at the root")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    root = arguments.source_root
    text = arguments.patch.read_text()

    # Keep the description above the first file
    lines = text.splitlines(keepends=True)
    first = next((index for index, line in enumerate(lines) if line.startswith("--- ")), None)
    if first is None or "deliberate test bug" not in "".join(lines[:first]):
        progress(f"FAIL {arguments.patch}: no file in it, or no 'deliberate test bug' line above its first file")
        return 1
    files = []
    for line in lines:
        match = re.match(r"\+\+\+ b/(\S+)", line)
        if match and match.group(1) not in files:
            files.append(match.group(1))
    missing = [name for name in files if not (root / name).is_file()]
    if not files or missing:
        progress(f"FAIL {arguments.patch}: the copy lacks {', '.join(missing) or 'every file'}")
        return 1

    # Apply the release patch to a scratch copy of the touched files
    with tempfile.TemporaryDirectory() as scratch:
        for name in files:
            (Path(scratch) / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(root / name, Path(scratch) / name)
        result = subprocess.run(["patch", "-d", scratch, "-p1", "--batch", "--no-backup-if-mismatch",
                                 "-i", str(arguments.patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="", flush=True)
        if result.returncode != 0 or list(Path(scratch).rglob("*.rej")):
            progress(f"FAIL {arguments.patch} does not apply to {root}: {result.stderr.strip()}")
            return 1
        diffs = []
        for name in files:
            before = (root / name).read_text().splitlines(keepends=True)
            if before and not before[-1].endswith("\n"):
                progress(f"FAIL {root / name} does not end in a newline")
                return 1
            after = (Path(scratch) / name).read_text().splitlines(keepends=True)
            diff = list(difflib.unified_diff(before, after, f"a/{root}/{name}", f"b/{root}/{name}"))
            if not diff:
                progress(f"FAIL {arguments.patch} leaves {name} unchanged in the copy")
                return 1
            diffs += diff
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(lines[:first] + diffs))

    # Check that the new patch applies to the copy's files without fuzz
    # The check runs on a scratch copy, since the patch tool follows no
    # symbolic link and the build folder may be one.
    with tempfile.TemporaryDirectory() as scratch:
        for name in files:
            (Path(scratch) / root / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(root / name, Path(scratch) / root / name)
        result = subprocess.run(["patch", "-d", scratch, "-p1", "--dry-run", "--batch", "--fuzz=0",
                                 "-i", str(arguments.out.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        progress(f"FAIL {arguments.out} does not apply to {root} without fuzz: {result.stdout.strip()}")
        arguments.out.unlink()
        return 1
    progress(f"wrote {arguments.out} from {arguments.patch}, {len(files)} file(s) of {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
