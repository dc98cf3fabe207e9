#!/usr/bin/env python3
"""Check that a top's GDS holds the partition's GDS, shape for shape, in each of its instances."""

import sys

import klayout.db as db


def shapes_by_layer(layout, cell):
    """Shape counts per layer of the cell and everything below it, each placement counted."""
    placements = {cell.cell_index(): 1}
    for index in cell.called_cells():
        placements.setdefault(index, 0)
    # Top down, so that a cell's count is whole before its children take it.
    for index in reversed(list(layout.each_cell_bottom_up())):
        if index not in placements or not placements[index]:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            if child in placements:
                placements[child] += placements[index] * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * count for index, count in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    if len(sys.argv) != 5:
        print("usage: check_merged_gds.py TOP_GDS TOP PARTITION_GDS PARTITION")
        return 2
    top_gds, top, part_gds, part = sys.argv[1:]
    faults = []

    top_layout = db.Layout()
    part_layout = db.Layout()
    try:
        top_layout.read(top_gds)
        part_layout.read(part_gds)
    except RuntimeError as error:
        print(f"  {error}")
        print(f"MERGED-GDS {top} FAIL unreadable GDS")
        return 1
    top_cell = top_layout.cell(top)
    merged = top_layout.cell(part)
    alone = part_layout.cell(part)
    if top_cell is None or merged is None or alone is None:
        faults.append(f"no cell {top} in {top_gds}, or no {part} in either file")
    else:
        instances = sum(1 for instance in top_cell.each_inst() if instance.cell_index == merged.cell_index())
        print(f"GDS {top}: {instances} instances of {part}")
        if instances == 0:
            faults.append(f"{top} places no {part}")
        if merged.bbox() != alone.bbox():
            faults.append(f"{part} spans {merged.bbox()} in {top_gds} and {alone.bbox()} in {part_gds}")
        inside = shapes_by_layer(top_layout, merged)
        own = shapes_by_layer(part_layout, alone)
        for layer in sorted(set(inside) | set(own)):
            if inside.get(layer, 0) != own.get(layer, 0):
                faults.append(f"{part} layer {layer[0]}/{layer[1]}: {inside.get(layer, 0)} shapes in {top_gds}, "
                              f"{own.get(layer, 0)} in {part_gds}")
        print(f"GDS {part}: {sum(own.values())} shapes on {len(own)} layers in its own file, "
              f"{sum(inside.values())} in the top's")

    for fault in faults[:10]:
        print(f"  {fault}")
    print(f"MERGED-GDS {top} {'FAIL ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
