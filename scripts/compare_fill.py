#!/usr/bin/env python3
# Metal fill changes of the ECO
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 20000


def log(message):
    sys.stdout.write(f"compare_fill: {message}\n")
    sys.stdout.flush()


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"compare_fill: no {name} section")
    return match.group(1)


def fills(text):
    shapes = set()
    for layer, coordinates in re.findall(r"LAYER\s+(\S+).*?RECT\s+(\([^;]*?\)\s*\([^;]*?\))", section(text, "FILLS"),
                                         re.S):
        numbers = tuple(int(value) for value in re.findall(r"-?\d+", coordinates))
        shapes.add((layer, numbers))
    return shapes


def components(text):
    result = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         re.M)
    for name, master, x, y, orient in pattern.findall(section(text, "COMPONENTS")):
        result[name] = (master, int(x), int(y), orient)
    return result


def net_entries(text):
    entries = {}
    for entry in section(text, "NETS").split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if header:
            entries[header.group(1)] = entry
    return entries


def wires(text, names):
    # Give the boxes of the routed wire segments of the named nets
    boxes = []
    body = section(text, "NETS")
    for entry in body.split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header or header.group(1) not in names or "ROUTED" not in entry:
            continue
        for path in re.split(r"\+\s*ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1]):
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path):
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) \
                    if previous else (int(x), int(y))
                if previous:
                    boxes.append((min(previous[0], point[0]), min(previous[1], point[1]),
                                  max(previous[0], point[0]), max(previous[1], point[1])))
                else:
                    boxes.append((point[0], point[1], point[0], point[1]))
                previous = point
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Measure how far the ECO's metal fill changes lie from its edits.")
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, in um")
    arguments = parser.parse_args()

    release_text = Path(arguments.release).read_text()
    eco_text = Path(arguments.eco).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", eco_text).group(1))
    release_fill = fills(release_text)
    eco_fill = fills(eco_text)
    changed = (release_fill - eco_fill) | (eco_fill - release_fill)
    log(f"{len(release_fill)} release shapes, {len(eco_fill)} ECO shapes, {len(changed)} differ")

    # Collect the places of the edits: cells added, removed, moved or resized, and rerouted wires
    release_cells = components(release_text)
    eco_cells = components(eco_text)
    boxes = []
    for name in set(release_cells) | set(eco_cells):
        before = release_cells.get(name)
        after = eco_cells.get(name)
        if before != after:
            for place in (before, after):
                if place and not place[0].startswith("sg13g2_fill"):
                    boxes.append((place[1], place[2], place[1], place[2]))
    # Take every net whose wiring differs, also those that the router moved beside the edits
    release_nets = net_entries(release_text)
    eco_nets = net_entries(eco_text)
    names = {name for name, entry in eco_nets.items() if release_nets.get(name) != entry}
    names |= set(release_nets) - set(eco_nets)
    boxes += wires(release_text, names) + wires(eco_text, names)
    if not boxes:
        raise SystemExit("compare_fill: found no edit to measure from")
    log(f"{len(boxes)} edit boxes from changed cells and the wires of {len(names)} rerouted nets")

    # Find each changed shape's distance to the nearest edit point
    buckets = defaultdict(list)
    for box in boxes:
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets[(column, row)].append(box)
    worst = 0.0
    worst_shape = None
    for layer, (x_low, y_low, x_high, y_high) in changed:
        column, row = (x_low + x_high) // 2 // BUCKET, (y_low + y_high) // 2 // BUCKET
        best = None
        for ring in range(0, 50):
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for box in buckets.get((column + dx, row + dy), ()):
                        distance = max(x_low - box[2], box[0] - x_high, 0) + max(y_low - box[3], box[1] - y_high, 0)
                        if best is None or distance < best:
                            best = distance
            if best is not None and best <= ring * BUCKET:
                break
        if best is None:
            best = float("inf")
        if best > worst:
            worst = best
            worst_shape = (layer, x_low, y_low)
    worst_um = worst / units
    log(f"farthest changed shape {worst_um:.1f} um from an edit"
        + (f" ({worst_shape[0]} at {worst_shape[1] / units:.1f}, {worst_shape[2] / units:.1f} um)" if worst_shape else ""))
    if worst_um > arguments.limit:
        log(f"FAIL fill changed {worst_um:.1f} um from the nearest edit, over the {arguments.limit} um allowed")
        return 1
    log(f"PASS every changed fill shape lies within {arguments.limit} um of an edit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
