#!/usr/bin/env python3
"""Find TopMetal1 and TopMetal2 wider than 30 um in a GDS, which the kit's Slt.c rules want slit.

Usage: check_top_slits.py TOP.gds TOPCELL

The merged shapes of each layer are shrunk by 15 um from every side and grown
back, which leaves exactly the parts wider than 30 um. Exits 1 when any is
left and 2 when the GDS can't be read or lacks the cell or a layer.
"""
import sys

import klayout.db as db

LAYERS = {"TopMetal1": (126, 0), "TopMetal2": (134, 0)}
HALF_WIDTH_UM = 15.0


def main(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"ERROR can't read {path}: {error}")
        return 2
    cell = layout.cell(top)
    if cell is None:
        print(f"ERROR {path} has no cell {top}")
        return 2
    step = int(round(HALF_WIDTH_UM / layout.dbu))
    wide = 0
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"ERROR {path} has no {name} ({number}/{datatype})")
            return 2
        shapes = db.Region(cell.begin_shapes_rec(index)).merged()
        if shapes.is_empty():
            print(f"ERROR {path} has no {name} shapes in {top}")
            return 2
        over = shapes.sized(-step).sized(step)
        for polygon in over.each():
            box = polygon.bbox().to_dtype(layout.dbu)
            print(f"MISS {name} wider than {2 * HALF_WIDTH_UM:.0f} um at {box}")
            wide += 1
        print(f"{name}: {shapes.count()} merged shapes, {over.count()} wider than {2 * HALF_WIDTH_UM:.0f} um")
    print(f"SLITS {'FAIL' if wide else 'PASS'}: {wide} shapes need slits")
    return 1 if wide else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(f"ERROR {__doc__.strip().splitlines()[2]}")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
