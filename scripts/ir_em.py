#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SHAPES_HEADER = ["net", "kind", "layer", "top_layer", "xmin", "ymin", "xmax", "ymax", "cuts"]
BUCKET = 20.0        # um, side of the search grid
TOLERANCE = 0.01     # um, for a node on the edge of a shape
RAILS = ("VDD", "VSS")

# DC limit of one via in mA (SG13G2 Process Specification, 2.15 Maximum Current
# Densities, 11 years at 105 C). Every via of the kit is one cut of fixed width.
VIA_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


class CheckError(Exception):
    pass


# TECHNOLOGY
def read_limits(path):
    """Layers in LEF order with their type and DC current density limit."""
    layers = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current and words[:2] == ["END", current["name"]]:
            layers.append(current)
            current = None
        elif current and words[0] == "TYPE":
            current["type"] = words[1]
        elif current and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY in a form that is not read: {line.strip()}")
            current["limit"] = float(words[2])
    if not layers:
        raise CheckError(f"{path}: no layers read")

    # The LEF repeats the specification's figures for the cut layers without a unit,
    # where its format would read mA/um2 of cut. They are applied a cut, and other
    # figures stop the check, because their unit would be unknown.
    for layer in layers:
        if layer["type"] != "CUT":
            continue
        spec = VIA_LIMITS.get(layer["name"])
        if spec is None:
            if layer["limit"] is not None:
                raise CheckError(f"{path}: cut layer {layer['name']} has a DCCURRENTDENSITY but no limit in the "
                                 f"process specification")
        elif layer["limit"] is None:
            layer["limit"] = spec
        elif not math.isclose(layer["limit"], spec):
            raise CheckError(f"{path}: {layer['name']} has DCCURRENTDENSITY {layer['limit']:g}, where the process "
                             f"specification gives {spec:g} mA a via")
    return layers


def cut_between(layers, bottom, top):
    names = [layer["name"] for layer in layers]
    if bottom not in names or top not in names:
        raise CheckError(f"layer {bottom} or {top} is not in the technology LEF")
    low, high = sorted((names.index(bottom), names.index(top)))
    cuts = [layer for layer in layers[low + 1:high] if layer["type"] == "CUT"]
    if len(cuts) != 1:
        raise CheckError(f"no single cut layer between {bottom} and {top}")
    return cuts[0]


# SIGN-OFF FILES
def read_csv(path, header):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        found = next(rows, None)
        if found != header:
            raise CheckError(f"{path}: unknown format, header {found}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} fields, {len(header)} expected")
            yield number, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{path}:{line}: '{text}' is not finite")
    return value


def supply_voltage(ir_dir, net):
    path = f"{ir_dir}/{net}.log"
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{path}: no single 'Supply voltage' line")
    return number(path, 0, found[0])


def drops(ir_dir, net, supply, instances=None):
    """Worst drop in volts, over every node or over the given instances' pins."""
    path = f"{ir_dir}/{net}.voltage.csv"
    worst = None
    where = None
    for line, row in read_csv(path, VOLTAGE_HEADER):
        if instances is not None and row[0] not in instances:
            continue
        volts = number(path, line, row[5])
        drop = supply - volts if net == "VDD" else volts
        if worst is None or drop > worst:
            worst, where = drop, f"{row[0]} {row[1]} at ({row[3]}, {row[4]}) on {row[2]}"
    if worst is None:
        chosen = "any node" if instances is None else " ".join(sorted(instances))
        raise CheckError(f"{path}: no voltage for {chosen}")
    return worst, where


# LAYOUT SHAPES
class Shapes:
    def __init__(self, path):
        self.wires = defaultdict(list)    # (net, layer, bucket) -> boxes
        self.vias = defaultdict(list)     # (net, bottom, top, bucket) -> (box, cuts)
        self.pads = defaultdict(list)     # (net, layer, bucket) -> boxes of vias that land on the layer
        self.macros = []
        count = 0
        for line, row in read_csv(path, SHAPES_HEADER):
            box = tuple(number(path, line, value) for value in row[4:8])
            count += 1
            if row[1] == "macro":
                self.macros.append(box)
            elif row[1] == "wire":
                for bucket in self.buckets(box):
                    self.wires[(row[0], row[2], bucket)].append(box)
            elif row[1] == "via":
                cuts = int(number(path, line, row[8]))
                if cuts < 1:
                    raise CheckError(f"{path}:{line}: a via with no cuts")
                for bucket in self.buckets(box):
                    self.vias[(row[0], row[2], row[3], bucket)].append((box, cuts))
                    self.pads[(row[0], row[2], bucket)].append(box)
                    self.pads[(row[0], row[3], bucket)].append(box)
            else:
                raise CheckError(f"{path}:{line}: unknown kind {row[1]}")
        if not count:
            raise CheckError(f"{path}: no shapes")

    @staticmethod
    def buckets(box):
        for x in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for y in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                yield (x, y)

    @staticmethod
    def inside(box, x, y):
        return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE

    def wire_width(self, net, layer, x0, y0, x1, y1):
        bucket = (int(x0 // BUCKET), int(y0 // BUCKET))
        boxes = self.wires.get((net, layer, bucket), [])
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in boxes
                  if self.inside(box, x0, y0) and self.inside(box, x1, y1)]
        if widths:
            return max(widths)
        # A segment across the joint of two shapes that touch, such as a tap finger
        # and its ring, takes the narrower of the two.
        ends = [box for box in boxes if self.inside(box, x0, y0)]
        starts = [box for box in self.wires.get((net, layer, (int(x1 // BUCKET), int(y1 // BUCKET))), [])
                  if self.inside(box, x1, y1)]
        joined = [min(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
                  for a in ends for b in starts
                  if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]]
        return max(joined) if joined else None

    def via_array(self, net, bottom, top, points):
        """The via arrays that hold the first point held by any, and their cuts."""
        for x, y in points:
            bucket = (int(x // BUCKET), int(y // BUCKET))
            found = [(box, cuts) for box, cuts in self.vias.get((net, bottom, top, bucket), []) if self.inside(box, x, y)]
            if found:
                return tuple(sorted(box for box, _ in found)), sum(cuts for _, cuts in found)
        return None, None

    def pad_width(self, net, layer, x0, y0, x1, y1):
        """Width of the metal pad of a via stack that holds the segment, or None."""
        bucket = (int(x0 // BUCKET), int(y0 // BUCKET))
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in self.pads.get((net, layer, bucket), [])
                  if self.inside(box, x0, y0) and self.inside(box, x1, y1)]
        return max(widths) if widths else None

    def in_macro(self, x, y):
        return any(self.inside(box, x, y) for box in self.macros)


def densities(ir_dir, net, shapes, layers, scale):
    """Worst ratio of current density at scale to the limit, per layer."""
    path = f"{ir_dir}/{net}.current.csv"
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    worst = {}
    arrays = defaultdict(float)    # (cut layer, boxes, cuts) -> mA
    segments = 0
    in_macros = 0
    cell_pins = 0
    for line, row in read_csv(path, CURRENT_HEADER):
        segments += 1
        x0, y0, x1, y1 = (number(path, line, row[index]) for index in (1, 2, 4, 5))
        amperes = number(path, line, row[6])
        if amperes == 0.0:
            continue
        milliamps = abs(amperes) * 1000.0 * scale
        if row[0] == row[3]:
            layer = by_name.get(row[0])
            if layer is None or layer["limit"] is None:
                raise CheckError(f"{path}:{line}: no DCCURRENTDENSITY for {row[0]}")
            width = shapes.wire_width(net, row[0], x0, y0, x1, y1)
            if width is None:
                # The middle layers of a via stack are only the vias' own pads.
                width = shapes.pad_width(net, row[0], x0, y0, x1, y1)
            if width is None:
                if shapes.in_macro(x0, y0) and shapes.in_macro(x1, y1):
                    in_macros += 1
                    continue
                # Metal1 off the rails is a cell's own supply pin, which carries that cell's current alone.
                if row[0] == "Metal1":
                    cell_pins += 1
                    continue
                raise CheckError(f"{path}:{line}: {row[0]} segment ({x0}, {y0}) to ({x1}, {y1}) lies on no strap")
            ratio = milliamps / width / layer["limit"]
            place = f"{row[0]} {width:.2f} um wide at ({x0}, {y0})"
        else:
            cut = cut_between(layers, row[0], row[3])
            if cut["limit"] is None:
                raise CheckError(f"no DCCURRENTDENSITY for {cut['name']}")
            bottom, top = sorted((row[0], row[3]), key=order.index)
            boxes, cuts = shapes.via_array(net, bottom, top, [(x0, y0), (x1, y1)])
            if cuts is None:
                if shapes.in_macro(x0, y0) or shapes.in_macro(x1, y1):
                    in_macros += 1
                    continue
                raise CheckError(f"{path}:{line}: no {cut['name']} via at ({x0}, {y0})")
            # The solver splits a large array into several resistors whose cuts it does
            # not report, so the current of an array is summed over them first.
            arrays[(cut["name"], boxes, cuts)] += milliamps
            continue
        name = layer["name"]
        if name not in worst or ratio > worst[name][0]:
            worst[name] = (ratio, place)
    if not segments:
        raise CheckError(f"{path}: no segments")

    # VIA ARRAYS
    for (name, boxes, cuts), milliamps in arrays.items():
        ratio = milliamps / cuts / by_name[name]["limit"]
        left, bottom = boxes[0][:2]
        place = f"{name} array of {cuts} cuts at ({left}, {bottom})"
        if name not in worst or ratio > worst[name][0]:
            worst[name] = (ratio, place)
    return worst, segments, in_macros, cell_pins


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--partition-ir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--partition-shapes", required=True)
    parser.add_argument("--top-ir", help="the top's sign-off ir folder; without it and --top-shapes the "
                                         "partition is read alone and the check fails")
    parser.add_argument("--top-shapes")
    parser.add_argument("--instances", default="u_subarray0 u_subarray1 u_subarray2 u_subarray3")
    parser.add_argument("--drop-limit-pct", type=float, default=1.6)
    parser.add_argument("--density-scale", type=float, default=1.25)
    parser.add_argument("--density-fraction", type=float, default=0.70)
    args = parser.parse_args()
    if (args.top_ir is None) != (args.top_shapes is None):
        parser.error("give --top-ir and --top-shapes together")
    with_top = args.top_ir is not None

    failures = []
    try:
        layers = read_limits(args.tech_lef)
        limits = {layer["name"]: layer for layer in layers}

        # COMBINED DROP PER RAIL
        instances = set(args.instances.split())
        supply = supply_voltage(args.partition_ir, "VDD")
        if with_top and abs(supply_voltage(args.top_ir, "VDD") - supply) > 1e-6:
            raise CheckError("the two runs have different supply voltages")
        for net in RAILS:
            own_drop, own_where = drops(args.partition_ir, net, supply)
            if not with_top:
                print(f"drop {net}: partition {1000 * own_drop:.2f} mV ({own_where}), "
                      f"{100 * own_drop / supply:.3f}% of {supply:.2f} V, no top given")
                continue
            top_drop, top_where = drops(args.top_ir, net, supply, instances)
            total = 100.0 * (top_drop + own_drop) / supply
            print(f"drop {net}: top at the partition pins {1000 * top_drop:.2f} mV ({top_where}), "
                  f"partition {1000 * own_drop:.2f} mV ({own_where}), "
                  f"combined {total:.3f}% of {supply:.2f} V, limit {args.drop_limit_pct}%")
            if total > args.drop_limit_pct:
                failures.append(f"{net} combined drop {total:.3f}%")

        # CURRENT DENSITY AT THE SCALED POWER
        levels = [("partition", args.partition_ir, args.partition_shapes)]
        if with_top:
            levels.append(("top", args.top_ir, args.top_shapes))
        for level, ir_dir, shapes_path in levels:
            shapes = Shapes(shapes_path)
            for net in RAILS:
                worst, segments, in_macros, cell_pins = densities(ir_dir, net, shapes, layers, args.density_scale)
                print(f"density {level} {net}: {segments} segments, left out {in_macros} on macro pins "
                      f"and {cell_pins} in cells' Metal1 pins")
                for name, (ratio, place) in sorted(worst.items(), key=lambda item: -item[1][0]):
                    limit = limits[name]["limit"]
                    unit = "mA a cut" if limits[name]["type"] == "CUT" else "mA/um"
                    print(f"    {name:10s} {100 * ratio:6.2f}% of the limit at {args.density_scale}x "
                          f"({ratio * limit:.4g} of {limit:g} {unit}), worst {place}")
                    if ratio > args.density_fraction:
                        failures.append(f"{level} {net} {name} at {100 * ratio:.1f}% of its limit")
        if not with_top:
            failures.append("the top was not given, so the combined drop and the top's current density are unchecked")
    except CheckError as error:
        print(f"IR-EM FAIL {error}" + "".join(f"; {failure}" for failure in failures))
        return 1

    if failures:
        print("IR-EM FAIL " + "; ".join(failures))
        return 1
    print(f"IR-EM PASS combined drop at most {args.drop_limit_pct}% per rail, current density at most "
          f"{100 * args.density_fraction:.0f}% of DCCURRENTDENSITY at {args.density_scale}x on every strap and via")
    return 0


if __name__ == "__main__":
    sys.exit(main())
