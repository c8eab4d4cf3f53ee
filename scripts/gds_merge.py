#!/usr/bin/env python3
# Layout stream with cell and memory layouts
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The memories' layouts hold a few placeholder cells that are empty by design
ALLOWED_EMPTY = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"


class MergeError(Exception):
    pass


def design_name(def_path):
    match = re.search(r"^DESIGN\s+(\S+)\s*;", Path(def_path).read_text(), re.M)
    if match is None:
        raise MergeError(f"{def_path}: no DESIGN statement")
    return match.group(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def read_design(def_path, tech_path, lef_paths):
    # Read the DEF with the technology's layer map and the LEF files given here
    # The technology file would look for LEF files beside the DEF, and a GDS
    # streamed from elsewhere then loses its vias with only a warning.
    technology = db.Technology()
    technology.load(str(tech_path))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str(Path(tech_path).resolve().parent / config.map_file)
    config.read_lef_with_def = False
    config.lef_files = [str(Path(path).resolve()) for path in lef_paths]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def flatten_fills(def_path, layout, top):
    # Move the metal fill into the top cell
    # The layout reader puts the DEF's FILLS into a cell of their own, while fill
    # must lie in the design's top cell.
    match = re.search(r"^FILLS\s+(\d+)\s*;", Path(def_path).read_text(), re.M)
    declared = int(match.group(1)) if match else 0
    fill_cell = layout.cell(f"{top.name}_DEF_FILL")
    if fill_cell is None:
        if declared:
            raise MergeError(f"the DEF declares {declared} fill shapes, but none were read")
        return 0
    count = sum(fill_cell.shapes(layer).size() for layer in layout.layer_indexes())
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())
    if count != declared:
        raise MergeError(f"the DEF declares {declared} fill shapes, of which {count} were read")
    return count


def used_cells(layout, top):
    return [layout.cell(index) for index in top.called_cells()]


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF and DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--allow-empty", default=ALLOWED_EMPTY, help="cells that may stay empty")
    args = parser.parse_args()

    try:
        for path in [args.def_path, args.tech] + args.lef + args.gds:
            if not Path(path).is_file():
                raise MergeError(f"cannot read {path}")
        top_name = design_name(args.def_path)

        # Read the routed design
        print(f"gds_merge: reading {args.def_path} with {len(args.lef)} LEF files")
        layout = read_design(args.def_path, args.tech, args.lef)
        top = layout.cell(top_name)
        if top is None:
            raise MergeError(f"the DEF gives no cell {top_name}")
        wires = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
        vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
        print(f"gds_merge: {top_name} holds {top.child_instances()} instances, {wires} shapes and {vias} via cells")
        if vias == 0:
            raise MergeError("the design has no via cells, so its wiring was not read")

        # Add the metal fill
        fills = flatten_fills(args.def_path, layout, top)
        print(f"gds_merge: {fills} metal fill shapes moved into {top_name}")

        # Empty the abstracts of the cells and macros, keeping the vias
        macros = lef_macros(args.lef)
        cleared = 0
        for cell in layout.each_cell():
            if cell.name in macros:
                cell.clear()
                cleared += 1
        print(f"gds_merge: {cleared} cell abstracts cleared")

        # Read the real layouts into the emptied cells
        for path in args.gds:
            print(f"gds_merge: reading {path}")
            layout.read(path)

        # Check that every cell under the top now has a layout
        allowed = re.compile(args.allow_empty)
        empty = sorted(cell.name for cell in used_cells(layout, top)
                       if cell.is_empty() and not allowed.fullmatch(cell.name))
        if empty:
            raise MergeError(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

        # Write the top and the cells beneath it
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(top.cell_index())
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        layout.write(args.out, options)
        print(f"gds_merge: wrote {args.out} ({Path(args.out).stat().st_size // 1024} kB)")
    except (MergeError, RuntimeError, OSError) as error:
        print(f"gds_merge: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
