#!/usr/bin/env python3
# Activ and GatPoly fill
import argparse
import sys
from pathlib import Path

import klayout.db as db

# Fill patterns and clearances in um
# The shapes and pitches are those of the kit's own Activ and GatPoly filler.
# Every fill shape keeps 1.1 um from the outline of each cell and memory, the
# largest clearance that the kit's fill rules ask of any front-end layer
# (AFil.c, GFil.d and GFil.e), so no cell's own shapes need to be read.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
OUTLINE = (189, 4)
ACTIV_SIZE = (3.4, 3.4)
ACTIV_PITCH = (5.0, 5.0)
GATPOLY_SIZE = (5.0, 1.4)
GATPOLY_PITCH = (10.0, 2.5)
CELL_CLEARANCE = 1.1
GATPOLY_TO_ACTIV = 1.1
OUTLINE_CLEARANCE = 1.1


class FillError(Exception):
    pass


def micron_box(layout, width, height):
    return db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))


def fill_with(layout, top, region, layer, size, pitch, origin, name):
    # Tile the region with one shape per pitch on a grid fixed at the origin
    pattern = layout.create_cell(name)
    shape = micron_box(layout, *size)
    pattern.shapes(layout.layer(*layer)).insert(shape)
    row_step = db.Vector(round(pitch[0] / layout.dbu), 0)
    column_step = db.Vector(0, round(pitch[1] / layout.dbu))
    top.fill_region(region, pattern.cell_index(), shape, row_step, column_step, origin)

    # Move the tiles' shapes into the top cell
    # The fill arrives as arrays of tiles, which flattening expands.
    target = top.shapes(layout.layer(*layer))
    if not target.is_empty():
        raise FillError(f"the top cell already holds shapes on {layer[0]}/{layer[1]}")
    for instance in list(top.each_inst()):
        if instance.cell_index == pattern.cell_index():
            instance.flatten()
    layout.delete_cell(pattern.cell_index())
    placed = db.Region(target)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Add Activ and GatPoly fill to a block's top cell.")
    parser.add_argument("--gds", required=True, help="merged layout")
    parser.add_argument("--out", required=True, help="filled layout to write")
    args = parser.parse_args()
    try:
        if not Path(args.gds).is_file():
            raise FillError(f"cannot read {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        print(f"front_end_fill: {args.gds}, top cell {top.name}")

        # Take the outline
        outline_layer = layout.find_layer(*OUTLINE)
        if outline_layer is None or top.shapes(outline_layer).is_empty():
            raise FillError("the top cell has no outline shape")
        outline = db.Region(top.shapes(outline_layer)).merged()
        outline_area = outline.area() * layout.dbu ** 2
        print(f"front_end_fill: outline {outline.bbox().to_dtype(layout.dbu)}")

        # Keep clear of every cell and memory
        clearance = round(CELL_CLEARANCE / layout.dbu)
        keep_out = db.Region()
        instances = 0
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name.startswith("VIA") or name.startswith("via"):
                continue
            keep_out.insert(instance.bbox())
            instances += 1
        keep_out.merge()
        if instances == 0:
            raise FillError("the top cell places no cells")
        free = outline.sized(-round(OUTLINE_CLEARANCE / layout.dbu)) - keep_out.sized(clearance)
        print(f"front_end_fill: {instances} cells kept out, {free.area() * layout.dbu ** 2:.0f} um2 free")

        # Fill Activ, then GatPoly clear of it
        origin = outline.bbox().p1
        activ = fill_with(layout, top, free, ACTIV_FILL, ACTIV_SIZE, ACTIV_PITCH, origin, "ACTIV_FILL_TILE")
        free_poly = free - activ.sized(round(GATPOLY_TO_ACTIV / layout.dbu))
        gatpoly = fill_with(layout, top, free_poly, GATPOLY_FILL, GATPOLY_SIZE, GATPOLY_PITCH, origin,
                            "GATPOLY_FILL_TILE")
        for label, region in (("Activ", activ), ("GatPoly", gatpoly)):
            area = region.area() * layout.dbu ** 2
            print(f"front_end_fill: {label} fill {region.count()} shapes, {area:.0f} um2, "
                  f"{100 * area / outline_area:.2f}% of the outline")
        if activ.is_empty():
            raise FillError("no Activ fill fits in the block")

        # Write the filled layout
        layout.write(args.out)
        print(f"front_end_fill: wrote {args.out}")
    except (FillError, RuntimeError, OSError) as error:
        print(f"front_end_fill: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
