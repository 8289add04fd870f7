#!/usr/bin/env python3
# =============================================================
# stream_gds.py  Routed DEF merged with cell layouts to GDS
# =============================================================

import argparse
import os
import sys

import klayout.db as db

# Metal and local interconnect layers of sky130, as GDS layer numbers
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro that must come with its full layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder, and a
    # DEF read from elsewhere loses its vias with only a warning. The files
    # are given here with full paths instead.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # Cells and macros take their layouts from the GDS files alone, never
    # the LEF's pins and obstructions.
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # The kit's checks read metal on datatype 20 only, so the block's pin
    # shapes on 16 are copied there too.
    copied = 0
    for number in PIN_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        copied += shapes.size()
        top.shapes(drawing_layer).insert(shapes)

    # Every instance must have its layout, or the GDS is incomplete.
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells without layout, first {sorted(empty)[0]}")

    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [args.top]:
        sys.exit(f"stream_gds: top cells {tops}, expected only {args.top}")

    for name in args.macro:
        macro = layout.cell(name)
        if macro is None or macro.hierarchy_levels() == 0:
            sys.exit(f"stream_gds: macro {name} holds no layout of its own")

    layout.write(args.out)
    print(f"stream_gds: {args.out}, {layout.cells()} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
