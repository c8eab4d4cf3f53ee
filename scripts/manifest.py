#!/usr/bin/env python3
# Manifest of a hand-off folder
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="List each file of a folder with its size and checksum.")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--name", default="MANIFEST", help="manifest file inside the folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: cannot read the commit: {error}")
        return 1

    # Sum each file
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != args.name)
    if not files:
        print(f"manifest: {folder} holds no files")
        return 1
    lines = [f"commit {commit}" + (" with uncommitted changes" if changed else ""), ""]
    lines.append(f"{'sha256':<64}  {'bytes':>12}  file")
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>12}  {path.name}")
    (folder / args.name).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files from commit {commit[:12]}{' (modified)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
