#!/usr/bin/env python3
# Fill timing judgement
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Fail where grounded fill leaves negative setup slack at slow.")
    parser.add_argument("logs", nargs="+", help="grounded-fill logs, one a grade, named fill_timing_grounded_GRADE.log")
    arguments = parser.parse_args()
    failures = 0
    for path in arguments.logs:
        grade = re.search(r"_(\d+)\.log$", path)
        text = Path(path).read_text() if Path(path).is_file() else ""
        found = re.search(r"^Fill grounded +scene slow +setup +(-?[0-9.]+) ns", text, re.M)
        if not grade or not found:
            print(f"judge_fill_timing: FAIL {path} gives no slow setup slack with grounded fill")
            failures += 1
            continue
        slack = float(found.group(1))
        if slack < 0:
            print(f"judge_fill_timing: FAIL grade {grade.group(1)}, setup {slack:+.3f} ns at slow with grounded fill")
            failures += 1
        else:
            print(f"judge_fill_timing: grade {grade.group(1)} keeps {slack:+.3f} ns of setup at slow with grounded fill")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
