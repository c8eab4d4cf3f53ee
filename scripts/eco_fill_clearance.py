#!/usr/bin/env python3
# Fill shapes too close to the ECO's new wires
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 10000
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Half a signal wire's width on each layer, and the half size of a via's metal, in database units
HALF_WIDTH = {"Metal1": 100, "Metal2": 110, "Metal3": 110, "Metal4": 110, "Metal5": 110, "TopMetal1": 900}
VIA_HALF = 300
# The kit's fill-to-metal space is 0.42 um on Metal1 to Metal5; 20 nm more is kept in hand
SPACE = {"Metal1": 440, "Metal2": 440, "Metal3": 440, "Metal4": 440, "Metal5": 440, "TopMetal1": 440}


def log(message):
    sys.stdout.write(f"eco_fill_clearance: {message}\n")
    sys.stdout.flush()


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"eco_fill_clearance: no {name} section")
    return match.group(1)


def net_entries(text):
    entries = {}
    for entry in section(text, "NETS").split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if header:
            entries[header.group(1)] = entry
    return entries


def wire_boxes(entry):
    # Give each wire segment, patch and via of a net as a box on its layer
    boxes = []
    if "ROUTED" not in entry:
        return boxes
    for element in re.split(r"\+\s*ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1])[0:]:
        element = element.strip()
        match = re.match(r"(\S+)\s+(.*)", element, re.S)
        if not match or match.group(1) not in LAYERS:
            continue
        layer, rest = match.groups()
        half = HALF_WIDTH[layer]
        previous = None
        for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)(\s+RECT\s*\(([^)]*)\))?|(\b[vV]ia\S*)",
                                 rest):
            if token.group(5):
                if previous is None:
                    continue
                x, y = previous
                upper = LAYERS[min(LAYERS.index(layer) + 1, len(LAYERS) - 1)]
                for via_layer in (layer, upper):
                    boxes.append((via_layer, x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
                continue
            x_text, y_text = token.group(1), token.group(2)
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if token.group(4):
                dx1, dy1, dx2, dy2 = (int(value) for value in token.group(4).split())
                boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif previous is not None:
                boxes.append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                              max(previous[0], x) + half, max(previous[1], y) + half))
            else:
                boxes.append((layer, x - half, y - half, x + half, y + half))
            previous = (x, y)
    return boxes


def main():
    parser = argparse.ArgumentParser(description="List the fill shapes within the fill-to-metal space of new wires.")
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--routed", required=True, help="the ECO's routed DEF, with the fill it kept")
    parser.add_argument("--out", required=True, help="fill shapes to take off, one a line: layer x1 y1 x2 y2")
    arguments = parser.parse_args()

    release = net_entries(Path(arguments.release).read_text())
    routed_text = Path(arguments.routed).read_text()
    routed = net_entries(routed_text)
    changed = [name for name, entry in routed.items() if release.get(name) != entry]
    log(f"{len(changed)} of {len(routed)} nets have wiring that differs from the release")

    # Bucket the changed nets' wires by layer
    buckets = defaultdict(list)
    count = 0
    for name in changed:
        for layer, x_low, y_low, x_high, y_high in wire_boxes(routed[name]):
            count += 1
            for column in range(x_low // BUCKET, x_high // BUCKET + 1):
                for row in range(y_low // BUCKET, y_high // BUCKET + 1):
                    buckets[(layer, column, row)].append((x_low, y_low, x_high, y_high))
    log(f"{count} wire, patch and via boxes of those nets")

    # Find the fill shapes within the space of any of them
    fills = re.findall(r"LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       section(routed_text, "FILLS"))
    close = []
    for layer, *coordinates in fills:
        x_low, y_low, x_high, y_high = (int(value) for value in coordinates)
        space = SPACE.get(layer, 440)
        found = False
        for column in range((x_low - space) // BUCKET, (x_high + space) // BUCKET + 1):
            for row in range((y_low - space) // BUCKET, (y_high + space) // BUCKET + 1):
                for box in buckets.get((layer, column, row), ()):
                    if (box[0] < x_high + space and box[2] > x_low - space
                            and box[1] < y_high + space and box[3] > y_low - space):
                        found = True
                        break
                if found:
                    break
            if found:
                break
        if found:
            close.append(f"{layer} {x_low} {y_low} {x_high} {y_high}")
    Path(arguments.out).write_text("".join(line + "\n" for line in close))
    log(f"{len(close)} of {len(fills)} fill shapes lie within the fill-to-metal space of a changed wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
