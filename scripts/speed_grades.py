#!/usr/bin/env python3
# Speed grade table reader
import argparse
import re
import sys
from pathlib import Path

GRADES_FILE = Path(__file__).resolve().parent.parent / "constraints" / "grades.tcl"


class TableError(Exception):
    pass


def read_table(path=GRADES_FILE):
    # Find the braced body of the speed_grades dict
    text = Path(path).read_text()
    start = re.search(r"^set speed_grades \{", text, re.MULTILINE)
    if not start:
        raise TableError(f"{path} sets no speed_grades table")
    depth = 1
    position = start.end()
    while depth:
        if position >= len(text):
            raise TableError(f"{path}: the speed_grades table has no closing brace")
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = text[start.end():position - 1]

    # Read each grade's fields in table order
    table = {}
    entry = re.compile(r"\s*(\w+)\s*\{([^{}]*)\}")
    offset = 0
    while body[offset:].strip():
        match = entry.match(body, offset)
        if not match:
            raise TableError(f"{path}: unparsed grade entry '{body[offset:].strip().splitlines()[0]}'")
        name, fields = match.groups()
        words = fields.split()
        if len(words) % 2:
            raise TableError(f"{path}: grade {name} has a field without a value")
        if name in table:
            raise TableError(f"{path}: grade {name} stands twice")
        table[name] = dict(zip(words[0::2], words[1::2]))
        offset = match.end()
    if not table:
        raise TableError(f"{path}: the speed_grades table is empty")
    return table


def field(table, grade, name):
    if grade not in table:
        raise TableError(f"no grade {grade} in the table; it holds {' '.join(table)}")
    if name not in table[grade]:
        raise TableError(f"grade {grade} has no field {name}")
    return table[grade][name]


def main():
    parser = argparse.ArgumentParser(
        description="Print the speed grades of the grade table, or one field of each grade or of one grade.")
    parser.add_argument("--grades", type=Path, default=GRADES_FILE)
    parser.add_argument("--field", help="a field of each grade, such as core_period or config")
    parser.add_argument("--grade", help="only this grade")
    arguments = parser.parse_args()
    try:
        table = read_table(arguments.grades)
        grades = [arguments.grade] if arguments.grade else list(table)
        if arguments.grade and arguments.grade not in table:
            raise TableError(f"no grade {arguments.grade} in the table; it holds {' '.join(table)}")
        values = [field(table, grade, arguments.field) for grade in grades] if arguments.field else grades
    except (OSError, TableError) as error:
        sys.exit(f"speed_grades: {error}")
    print(" ".join(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
