#!/usr/bin/env python3
"""Draw the top's global-route demand per gcell and count the overfull gcells by region.

Usage: congestion_picture.py TOP.def subarray_corr.lef ROUTE.guide CONGESTION.rpt OUT.ppm

Each gcell is shaded by the nets that the route guides lay through it, against
the busiest gcell (white empty, yellow busiest), and the gcells that the router
reported over its adjusted capacity are drawn from orange (one track) to dark red
(ten or more). The guides widen each route, so the shading compares gcells and is
no share of their tracks. Partitions are grey and the RAMs dark grey. The
overfull gcells are counted for the channels, the pockets, the spine and
elsewhere. Exits 2 when an input can't be read or holds nothing.
"""
import re
import sys

import numpy

GCELL = 7.2
HORIZONTAL = ("Metal1", "Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
SCALE = 2


def stop(text):
    print(f"ERROR {text}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"can't read {path}: {error}")


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        stop(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    macros = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(subarray_corr|RM_IHPSG13_\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        macros.append((match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale))
    if len([macro for macro in macros if macro[1] == "subarray_corr"]) != 4:
        stop(f"{path} does not place four partitions")
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    return width, height, macros, rows


RAM_SIZE = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78)}


def read_side(path):
    match = re.search(r"MACRO\s+subarray_corr\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(path), re.S)
    if not match:
        stop(f"{path} has no SIZE for subarray_corr")
    return float(match.group(1))


def regions(macros, side, rows):
    """The channels between each column's partitions, and the pockets' spans in them."""
    partitions = sorted((x, y) for _, master, x, y in macros if master == "subarray_corr")
    west_x, east_x = partitions[0][0], partitions[-1][0]
    south_y, north_y = min(y for _, y in partitions), max(y for _, y in partitions)
    channel = (south_y + side, north_y)
    pockets = {"fe pocket": None, "dm pocket": None}
    for x0, y, x1 in rows:
        if not channel[0] <= y < channel[1]:
            continue
        name = "fe pocket" if x1 <= west_x + side else "dm pocket" if x0 >= east_x else None
        if name:
            span = pockets[name] or (x0, x1)
            pockets[name] = (min(span[0], x0), max(span[1], x1))
    if None in pockets.values():
        stop("the DEF has no pocket rows in one of the channels")
    return {"west": (west_x, west_x + side), "east": (east_x, east_x + side), "channel": channel, **pockets}


def classify(x, y, spans):
    low, high = spans["channel"]
    if spans["west"][1] < x < spans["east"][0]:
        return "spine"
    if low < y < high:
        for pocket in ("fe pocket", "dm pocket"):
            if spans[pocket][0] <= x <= spans[pocket][1]:
                return pocket
        if spans["west"][0] <= x <= spans["west"][1]:
            return "west channel"
        if spans["east"][0] <= x <= spans["east"][1]:
            return "east channel"
    return "elsewhere"


def main(def_path, lef_path, guide_path, report_path, out_path):
    width, height, macros, rows = read_def(def_path)
    side = read_side(lef_path)
    spans = regions(macros, side, rows)
    columns, lines = int(width // GCELL) + 1, int(height // GCELL) + 1
    horizontal = numpy.zeros((lines, columns))
    vertical = numpy.zeros((lines, columns))

    # DEMAND
    text = read(guide_path)
    nets = 0
    for block in re.finditer(r"^(\S+)\s*\n\(\n(.*?)^\)", text, re.M | re.S):
        nets += 1
        seen = set()
        for guide in block.group(2).splitlines():
            parts = guide.split()
            if len(parts) != 5:
                stop(f"unparsed guide line {guide!r}")
            x0, y0, x1, y1 = (float(value) / 1000.0 for value in parts[:4])
            layer = parts[4]
            if layer in HORIZONTAL:
                target = horizontal
            elif layer in VERTICAL:
                target = vertical
            else:
                continue
            for column in range(int(x0 // GCELL), min(int((x1 - 0.001) // GCELL), columns - 1) + 1):
                for line in range(int(y0 // GCELL), min(int((y1 - 0.001) // GCELL), lines - 1) + 1):
                    if (column, line, layer) in seen:
                        continue
                    seen.add((column, line, layer))
                    target[line, column] += 1
    if not nets:
        stop(f"{guide_path} holds no guides")
    load = horizontal + vertical
    load = numpy.clip(load / max(numpy.percentile(load[load > 0], 99.5), 1.0), 0.0, 1.0)

    # PICTURE
    image = numpy.stack([numpy.full(load.shape, 255.0), numpy.full(load.shape, 255.0),
                         255.0 * (1.0 - 0.8 * load)], axis=-1)
    counts = {}
    for match in re.finditer(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", read(report_path), re.S):
        over = int(match.group(2))
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(3, 7))
        region = classify((x0 + x1) / 2, (y0 + y1) / 2, spans)
        counts[region] = counts.get(region, 0) + 1
        shade = min(over, 10) / 10.0
        image[int(y0 // GCELL):int(y1 // GCELL), int(x0 // GCELL):int(x1 // GCELL)] = (255.0 - 115.0 * shade, 140.0 * (1.0 - shade), 0.0)
    for _, master, x, y in macros:
        if master == "subarray_corr":
            box, colour = (x, y, x + side, y + side), (170, 170, 170)
        elif master in RAM_SIZE:
            box, colour = (x, y, x + RAM_SIZE[master][0], y + RAM_SIZE[master][1]), (90, 90, 90)
        else:
            stop(f"no size for macro {master}")
        image[int(box[1] // GCELL):int(box[3] // GCELL), int(box[0] // GCELL):int(box[2] // GCELL)] = colour
    image = numpy.flipud(image).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    with open(out_path, "wb") as handle:
        handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        handle.write(image.astype(numpy.uint8).tobytes())

    print(f"CONGESTION {nets} nets routed")
    for region in ("west channel", "east channel", "fe pocket", "dm pocket", "spine", "elsewhere"):
        print(f"CONGESTION {region}: {counts.get(region, 0)} gcells over the adjusted capacity")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        stop(__doc__.strip().splitlines()[2])
    sys.exit(main(*sys.argv[1:]))
