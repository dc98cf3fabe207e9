#!/usr/bin/env python3
"""Hold the placed top to its floorplan: outline, partitions, channels, pins, pockets and layers.

Usage: check_top_floorplan.py TOP.def subarray_corr.lef flow/compass_acq/routing.tcl
Exits 1 on any miss and 2 when an input can't be read or lacks a section.
"""
import re
import sys

PARTITIONS = {          # name: (DEF orientation, column, row)
    "u_subarray0": ("N", "west", "north"),
    "u_subarray1": ("FS", "west", "south"),
    "u_subarray2": ("FN", "east", "north"),
    "u_subarray3": ("S", "east", "south"),
}
CHANNEL_MAX = 40.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.001
TAP_FRACTIONS = (1 / 6, 1 / 2, 5 / 6)
TAP_TOLERANCE = 20.0
SOUTH_PORTS = ("rp_", "tp_")
SOUTH_NAMES = {"clk", "rp_clk", "tp_tck", "rst_n", "rp_rst_n", "tp_trst_n"}
SIGNAL_LAYERS = ("Metal2", "TopMetal1")

misses = []


def fail(text):
    misses.append(text)
    print(f"MISS {text}")


def stop(text):
    print(f"ERROR {text}")
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name}\b.*?$(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        stop(f"the DEF has no {name} section")
    return match.group(1)


def read_partition_side(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"can't read {path}: {error}")
    match = re.search(r"MACRO\s+subarray_corr\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        stop(f"{path} has no SIZE for subarray_corr")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"can't read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        stop("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    design["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if not design["components"]:
        stop("no placed components in the DEF")

    design["pins"] = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for port in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"(?:.*?)\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S):
            layer, x0, y0, x1, y1, x, y = port.groups()
            design["pins"].append((name.group(1).replace("\\", ""), layer,
                                   (int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale,
                                   (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale))

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    design["blockages"] = []
    blockages = re.search(r"^BLOCKAGES\b.*?$(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (blockages.group(1).split(";") if blockages else []):
        kind = re.search(r"-\s+(PLACEMENT|LAYER\s+(\S+))", entry)
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            layer = "PLACEMENT" if kind and kind.group(1) == "PLACEMENT" else (kind.group(2) if kind else None)
            design["blockages"].append((layer, *[int(value) / scale for value in rect.groups()]))

    design["special"] = []
    for statement in section(text, "SPECIALNETS").split(";"):
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
            if not match:
                continue
            layer, width, rest = match.groups()
            points = [(int(x), y) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+|\*)\s*\)", rest)]
            resolved = []
            for x, y in points:
                y = resolved[-1][1] if y == "*" else int(y)
                resolved.append((x / scale, y / scale if isinstance(y, int) else y))
            via = re.search(r"\)\s+([A-Za-z_]\w*)\s*$", rest.strip())
            design["special"].append((layer, int(width) / scale, resolved, via.group(1) if via else None))
    return design


def inside(x, y, box, margin=0.0):
    return box[0] + margin < x < box[2] - margin and box[1] + margin < y < box[3] - margin


def main(def_path, lef_path, routing_path):
    width, height = read_partition_side(lef_path)
    design = read_def(def_path)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_w = die_x1 - die_x0
    die_h = die_y1 - die_y0

    # OUTLINE
    if abs(die_w / die_h - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fail(f"die {die_w:.2f} x {die_h:.2f} um is not 3:2 with the wide side horizontal")
    if abs(width - height) > 0.001:
        fail(f"partition abstract is {width} x {height} um, not square")

    # PARTITIONS
    boxes = {}
    for name, (orient, column, row) in PARTITIONS.items():
        if name not in design["components"]:
            fail(f"{name} is not placed")
            continue
        master, x, y, placed = design["components"][name]
        if master != "subarray_corr":
            fail(f"{name} is a {master}")
        if placed != orient:
            fail(f"{name} is placed {placed}, not {orient}")
        boxes[name] = (x, y, x + width, y + height)
    if len(boxes) < 4:
        return
    for west, east in (("u_subarray0", "u_subarray2"), ("u_subarray1", "u_subarray3")):
        if not boxes[west][2] < boxes[east][0]:
            fail(f"{west} is not west of {east}")
    spine = (boxes["u_subarray0"][2], die_y0, boxes["u_subarray2"][0], die_y1)
    for column, north, south in (("west", "u_subarray0", "u_subarray1"), ("east", "u_subarray2", "u_subarray3")):
        if abs(boxes[north][0] - boxes[south][0]) > 0.001:
            fail(f"{north} and {south} do not form a column")
        gap = boxes[north][1] - boxes[south][3]
        if not 0.0 < gap <= CHANNEL_MAX:
            fail(f"{column} channel is {gap:.2f} um, not above 0 and at most {CHANNEL_MAX}")
    for name, box in boxes.items():
        if not any(layer == "TopMetal1" and rect[0] <= box[0] + 0.001 and rect[1] <= box[1] + 0.001
                   and rect[2] >= box[2] - 0.001 and rect[3] >= box[3] - 0.001 for layer, *rect in design["blockages"]):
            fail(f"no TopMetal1 routing blockage covers {name}")

    # CHANNELS AND POCKETS
    for column, north, south, edge in (("west", "u_subarray0", "u_subarray1", "west"),
                                       ("east", "u_subarray2", "u_subarray3", "east")):
        x0, x1 = boxes[south][0], boxes[south][2]
        y0, y1 = boxes[south][3], boxes[north][1]
        pocket = [row for row in design["rows"] if y0 <= row[1] < y1 and row[0] < x1 and row[2] > x0]
        if not pocket:
            fail(f"{column} channel has no pocket rows")
            continue
        if edge == "west" and any(abs(row[0] - x0) > 0.5 for row in pocket):
            fail("west pocket rows do not start at the core's west edge")
        if edge == "east" and any(abs(row[2] - x1) > 0.5 for row in pocket):
            fail("east pocket rows do not end at the core's east edge")
        blocked = (max(row[2] for row in pocket), y0, x1, y1) if edge == "west" else (x0, y0, min(row[0] for row in pocket), y1)
        if blocked[2] - blocked[0] < 0.5 * (x1 - x0):
            fail(f"{column} pocket takes over half the channel")
        if not any(layer == "PLACEMENT" and rect[0] <= blocked[0] + 0.5 and rect[2] >= blocked[2] - 0.5
                   and rect[1] <= y0 + 0.5 and rect[3] >= y1 - 0.5 for layer, *rect in design["blockages"]):
            fail(f"no placement blockage covers the {column} channel beyond its pocket")
        for name, (master, x, y, _) in design["components"].items():
            if name not in PARTITIONS and inside(x, y, blocked, 0.01):
                fail(f"{name} stands in the blocked part of the {column} channel")
                break
        for layer, wire_width, points, via in design["special"]:
            if layer == "TopMetal2" and via is None:
                continue
            if any(inside(x, y, blocked, 0.01) for x, y in points):
                fail(f"a supply {'via' if via else 'wire'} on {layer} runs in the blocked part of the {column} channel")
                break

    # PINS
    names = {pin[0] for pin in design["pins"]}
    if not names:
        stop("the DEF has no pins")
    channel_mid = {"west": (boxes["u_subarray1"][3] + boxes["u_subarray0"][1]) / 2,
                   "east": (boxes["u_subarray3"][3] + boxes["u_subarray2"][1]) / 2}
    for prefix, edge in (("fe_", "west"), ("dm_", "east")):
        pins = [pin for pin in design["pins"] if pin[0].startswith(prefix)]
        if not pins:
            fail(f"no {prefix} pins")
            continue
        x = die_x0 if edge == "west" else die_x1
        for name, layer, x0, y0, x1, y1 in pins:
            if not (x0 <= x + 0.01 and x1 >= x - 0.01):
                fail(f"{name} is not on the {edge} edge")
        middles = [(pin[3] + pin[5]) / 2 for pin in pins]
        if not (min(middles) < channel_mid[edge] < max(middles)):
            fail(f"{prefix} pins do not spread on both sides of the {edge} channel mouth")
    for name, layer, x0, y0, x1, y1 in design["pins"]:
        if name in ("VDD", "VSS"):
            continue
        south = name.startswith(SOUTH_PORTS) or name in SOUTH_NAMES
        if south and not (y0 <= die_y0 + 0.01 and spine[0] <= x0 and x1 <= spine[2]):
            fail(f"{name} is not on the south edge under the spine")
        if layer in ("TopMetal2",) or layer not in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
            fail(f"{name} is a pin on {layer}")
    for net in ("VDD", "VSS"):
        taps = [pin for pin in design["pins"] if pin[0] == net]
        for side, y in (("north", die_y1), ("south", die_y0)):
            for fraction in TAP_FRACTIONS:
                x = die_x0 + fraction * die_w
                if not any(pin[1] == "TopMetal2" and abs((pin[2] + pin[4]) / 2 - x) < TAP_TOLERANCE
                           and abs((pin[3] + pin[5]) / 2 - y) < 0.1 * die_h for pin in taps):
                    fail(f"{net} has no TopMetal2 tap at {fraction:.3f} W on the {side} side")
        if len(taps) != 6:
            fail(f"{net} has {len(taps)} pins, not six taps")

    # ROUTING LAYERS
    try:
        routing = open(routing_path).read()
    except OSError as error:
        stop(f"can't read {routing_path}: {error}")
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", routing)
    if not match:
        stop(f"{routing_path} sets no signal routing layers")
    if match.groups() != SIGNAL_LAYERS:
        fail(f"signal routing on {match.group(1)} to {match.group(2)}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    print(f"checked {def_path}: die {die_w:.2f} x {die_h:.2f} um, partitions {width} um, "
          f"{len(design['components'])} components, {len(names)} pins")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        stop(__doc__.strip().splitlines()[2])
    main(*sys.argv[1:])
    if misses:
        print(f"FLOORPLAN FAIL: {len(misses)} misses")
        sys.exit(1)
    print("FLOORPLAN PASS")
