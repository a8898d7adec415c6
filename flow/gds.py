#!/usr/bin/env python3
# ===========================================================================
# gds.py
# Final GDS from the DEF and the kit's cell layouts
# ===========================================================================

import argparse
import pathlib
import sys

import klayout.db as db

# li1 to met5. The DEF reader puts pin shapes on datatype 16 only, and wires can stop short of a pin
# that has no drawing shape, so the top cell's pins are copied to datatype 20.
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    sys.exit(f"gds: {message}")


def read_def(def_path, tech_path, lef_paths):
    technology = db.Technology()
    technology.load(str(tech_path))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in lef_paths]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def cell_names(gds_path):
    layout = db.Layout()
    layout.read(str(gds_path))
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--tech", type=pathlib.Path, required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--gds", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.tech, *args.lef, *args.gds]:
        if not path.is_file():
            fail(f"no file {path}")

    # -----------------------------------------------------------------------
    # Layout from the DEF, with the LEF views as cells
    # -----------------------------------------------------------------------
    layout = read_def(args.def_path, args.tech, args.lef)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"expected the one top cell {args.top}, found {[cell.name for cell in tops]}")
    top = tops[0]
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith("VIA_")}

    # -----------------------------------------------------------------------
    # Cell layouts
    # -----------------------------------------------------------------------
    # Each GDS replaces the LEF view of the cells that it holds. The SRAMs share the kit's bit cells,
    # which are the same in both files.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds_path in args.gds:
        drawn |= cell_names(gds_path) & masters
        layout.read(str(gds_path), merge)
    missing = sorted(masters - drawn)
    if missing:
        fail(f"{len(missing)} cells have no GDS: {', '.join(missing[:10])}")

    # Cells of the libraries that the design does not use are dropped.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        fail("unused library cells are left as top cells")

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------
    copied = 0
    for number in PIN_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        copied += shapes.size()
        top.shapes(drawing_layer).insert(shapes)
    if copied == 0:
        fail("the top cell has no pin shapes")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out.with_name(args.out.stem + ".partial.gds")
    layout.write(str(partial))
    partial.replace(args.out)
    print(f"gds: {args.out}, {len(masters)} cells from {len(args.gds)} files, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
