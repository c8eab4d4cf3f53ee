#!/usr/bin/env python3
# Layer density of the filled block
import argparse
import sys
from pathlib import Path

import klayout.db as db

# Drawn and fill datatypes of each layer that the block owns
LAYERS = {
    "Activ": (1, [0, 22]),
    "GatPoly": (5, [0, 22]),
    "Metal1": (8, [0, 22]),
    "Metal2": (10, [0, 22]),
    "Metal3": (30, [0, 22]),
    "Metal4": (50, [0, 22]),
    "Metal5": (67, [0, 22]),
    "TopMetal1": (126, [0, 22]),
}
WINDOW = 800.0
STEP = 400.0


def window_origins(length):
    # Step the window across, and add one flush with the far edge
    origins = []
    position = 0.0
    while position + WINDOW <= length + 1e-6:
        origins.append(position)
        position += STEP
    if not origins or origins[-1] + WINDOW < length - 1e-6:
        origins.append(max(0.0, length - WINDOW))
    return origins


def main():
    parser = argparse.ArgumentParser(description="Report each layer's global and 800 um window density.")
    parser.add_argument("--gds", required=True, help="filled layout")
    parser.add_argument("--out", help="table to write as well")
    args = parser.parse_args()
    if not Path(args.gds).is_file():
        print(f"density_report: cannot read {args.gds}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outline_layer = layout.find_layer(189, 4)
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        print("density_report: the top cell has no outline")
        return 1
    outline = db.Region(top.shapes(outline_layer)).bbox().to_dtype(layout.dbu)
    windows = [db.DBox(x, y, x + min(WINDOW, outline.width()), y + min(WINDOW, outline.height()))
               for x in window_origins(outline.width()) for y in window_origins(outline.height())]
    print(f"density_report: {args.gds}, outline {outline.width():.2f} x {outline.height():.2f} um, "
          f"{len(windows)} windows of {WINDOW:.0f} um")

    lines = [f"{'Layer':<10} {'Global %':>9} {'Window min %':>13} {'Window max %':>13}"]
    for name, (layer, datatypes) in LAYERS.items():
        # Merge drawn and fill shapes from every level
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(db.Region(top.begin_shapes_rec(index)))
        region.merge()
        total = region.area() * layout.dbu ** 2 / (outline.width() * outline.height())
        shares = []
        for window in windows:
            box = window.to_itype(layout.dbu)
            shares.append((region & db.Region(box)).area() / box.area())
        lines.append(f"{name:<10} {100 * total:9.2f} {100 * min(shares):13.2f} {100 * max(shares):13.2f}")
        print(f"density_report: {lines[-1]}")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"density_report: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
