#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "TopMetal2"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
POSITIONS = (1, 3, 5)          # sixths of the die width
EDGE_DEPTH = 150.0             # um
WINDOW = 60.0                  # um either side of a position
CENTRE_TOLERANCE = 0.5         # um
SPACE = 2.0                    # TopMetal2 minimum space, um
WIRE_WIDTH = 2.0               # TopMetal2 default wire width, um
TOPVIA2_PAD = 1.9              # TopMetal2 pad of the kit's TopVia2EWNS, um
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class InputError(Exception):
    pass


# GEOMETRY
def place(rect, at, orient="N"):
    a, b, c, d = ORIENTS[orient]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    x0, y0, x1, y1 = bbox(corners)
    return (x0 + at[0], y0 + at[1], x1 + at[0], y1 + at[1])


def bbox(points):
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def segment(p, q, width, special):
    # Special wires end flush with their points and signal wires run on by half their width.
    half = width / 2
    default = 0 if special else half
    axis = 0 if p[1] == q[1] else 1 if p[0] == q[0] else None
    if axis is None:
        raise InputError("diagonal wire")
    low, high = sorted((p, q), key=lambda point: point[axis])
    start = low[axis] - (default if low[2] is None else low[2])
    end = high[axis] + (default if high[2] is None else high[2])
    across = p[1 - axis]
    return (start, across - half, end, across + half) if axis == 0 else (across - half, start, across + half, end)


def crosses(shape, corridor, space):
    return (shape[0] < corridor[2] + space and shape[2] > corridor[0] - space
            and shape[1] < corridor[3] and shape[3] > corridor[1])


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_values(tokens, i):
    if tokens[i] != "(":
        raise InputError(f"expected a point at '{' '.join(tokens[i:i + 4])}'")
    end = tokens.index(")", i)
    return tokens[i + 1:end], end + 1


def read_point(tokens, i, last=(0, 0)):
    values, i = read_values(tokens, i)
    x = last[0] if values[0] == "*" else float(values[0])
    y = last[1] if values[1] == "*" else float(values[1])
    return (x, y, float(values[2]) if len(values) > 2 else None), i


def read_points(tokens, i):
    points = []
    while i < len(tokens) and tokens[i] == "(":
        point, i = read_point(tokens, i, points[-1] if points else (0, 0))
        points.append(point)
    return points, i


def skip_options(tokens, i):
    while i + 1 < len(tokens) and tokens[i] == "+" and tokens[i + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        i += 3
    return i


# DEF
def section(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise InputError(f"section {name} has no END")
    statements = (tokens_of(statement) for statement in text[start.end():end.start()].split(";"))
    return [tokens for tokens in statements if tokens]


class Design:
    def __init__(self, path):
        try:
            text = re.sub(r"#[^\n]*", "", open(path).read())
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"can't read {path}: {error}")
        name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+([^;]*);", text)
        if not name or not units or not die:
            raise InputError(f"{path} has no DESIGN, UNITS or DIEAREA")
        self.name = name.group(1)
        self.units = int(units.group(1))
        self.die = bbox(read_points(tokens_of(die.group(1)), 0)[0])
        self.errors = []
        self.shapes = []           # (net or None, label, rect)
        self.pins = {rail: [] for rail in RAILS}

        # A signal wire is taken as wide as the widest TopMetal2 rule in the file.
        widths = [float(width) for width in re.findall(rf"LAYER\s+{LAYER}\s+WIDTH\s+(\d+)", text)]
        self.wire_width = max([WIRE_WIDTH * self.units] + widths)

        self.vias = {}
        for tokens in section(text, "VIAS"):
            self.guard(self.read_via, tokens)
        for tokens in section(text, "PINS"):
            self.guard(self.read_pin, tokens)
        for name in ("BLOCKAGES", "FILLS"):
            for tokens in section(text, name):
                self.guard(self.read_blockage, tokens, name.lower())
        for name, special in (("SPECIALNETS", True), ("NETS", False)):
            for tokens in section(text, name):
                self.guard(self.read_net, tokens, special)

    def guard(self, read, tokens, *args):
        try:
            read(tokens, *args)
        except (InputError, ValueError, IndexError, TypeError) as error:
            if any(token == LAYER or LAYER in (self.via_layers(token) or ((), ()))[0] for token in tokens):
                self.errors.append(f"unparsed statement {tokens[1]}: {error}")

    def add(self, net, label, rect):
        self.shapes.append((net, label, rect))

    # VIAS
    def read_via(self, tokens):
        words = {tokens[i + 1]: i + 2 for i, token in enumerate(tokens) if token == "+"}

        def numbers(word, count, default=None):
            if word not in words:
                return default
            return [float(value) for value in tokens[words[word]:words[word] + count]]

        layers, rects = set(), []
        if "LAYERS" in words:
            bottom, top = tokens[words["LAYERS"]], tokens[words["LAYERS"] + 2]
            layers = {bottom, top}
            if LAYER in layers:
                side = 2 if top == LAYER else 0
                cut, space = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2)
                enclosure = numbers("ENCLOSURE", 4)
                rows, columns = numbers("ROWCOL", 2, [1, 1])
                origin, offset = numbers("ORIGIN", 2, [0, 0]), numbers("OFFSET", 4, [0] * 4)
                half_x = (columns * cut[0] + (columns - 1) * space[0]) / 2 + enclosure[side]
                half_y = (rows * cut[1] + (rows - 1) * space[1]) / 2 + enclosure[side + 1]
                x, y = origin[0] + offset[side], origin[1] + offset[side + 1]
                rects.append((x - half_x, y - half_y, x + half_x, y + half_y))
        else:
            for i, token in enumerate(tokens[:-1]):
                if token == "+" and tokens[i + 1] in ("RECT", "POLYGON"):
                    layers.add(tokens[i + 2])
                    if tokens[i + 2] == LAYER:
                        rects.append(bbox(read_points(tokens, skip_options(tokens, i + 3))[0]))
        self.vias[tokens[1]] = (layers, rects)

    def via_layers(self, name):
        # Vias of the kit's tech LEF are not in the DEF, so their layers are taken from their names.
        if name in self.vias:
            return self.vias[name]
        match = re.match(r"Via([1-4])", name)
        if match:
            level = int(match.group(1))
            return {f"Metal{level}", f"Metal{level + 1}"}, []
        if name.startswith("TopVia1"):
            return {"Metal5", "TopMetal1"}, []
        if name.startswith("TopVia2"):
            half = TOPVIA2_PAD * self.units / 2
            return {"TopMetal1", LAYER}, [(-half, -half, half, half)]
        return None

    def known_via(self, name):
        found = self.via_layers(name)
        if found is None:
            raise InputError(f"unknown via {name}")
        return found

    # PINS
    def read_pin(self, tokens):
        name, net, use = tokens[1], None, None
        ports = [{"rects": [], "at": None, "orient": "N"}]
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                raise InputError(f"unexpected '{tokens[i]}'")
            key = tokens[i + 1]
            if key == "NET":
                net, i = tokens[i + 2], i + 3
            elif key == "USE":
                use, i = tokens[i + 2], i + 3
            elif key == "PORT":
                ports.append({"rects": [], "at": None, "orient": "N"})
                i += 2
            elif key in ("LAYER", "POLYGON"):
                layer = tokens[i + 2]
                points, i = read_points(tokens, skip_options(tokens, i + 3))
                if len(points) < 2:
                    raise InputError(f"{key} without two points")
                if layer == LAYER:
                    ports[-1]["rects"].append(bbox(points))
            elif key == "VIA":
                rects = self.known_via(tokens[i + 2])[1]
                at, i = read_point(tokens, i + 3)
                ports[-1]["rects"] += [place(rect, at) for rect in rects]
            elif key in ("PLACED", "FIXED", "COVER"):
                at, i = read_point(tokens, i + 2)
                ports[-1]["at"], ports[-1]["orient"] = at, tokens[i]
                i += 1
            else:
                i += 2
                while i < len(tokens) and tokens[i] != "+":
                    i += 1
        for port in ports:
            if port["rects"] and port["at"] is None:
                raise InputError(f"{LAYER} shape without placement")
            for rect in port["rects"]:
                box = place(rect, port["at"], port["orient"])
                self.add(net, f"{net} pin {name}", box)
                if net in RAILS:
                    if use != RAILS[net]:
                        raise InputError(f"USE {use} on a pin of {net}")
                    self.pins[net].append(box)

    # BLOCKAGES AND FILLS
    def read_blockage(self, tokens, kind):
        if tokens[1] == "VIA":
            rects = self.known_via(tokens[2])[1]
            for at in read_points(tokens, tokens.index("("))[0]:
                self.shapes += [(None, f"{kind} via {tokens[2]}", place(rect, at)) for rect in rects]
            return

        # A blockage with EXCEPTPGNET keeps out signal wires only, so a supply strap may cross it.
        if tokens[1] != "LAYER" or tokens[2] != LAYER or "EXCEPTPGNET" in tokens:
            return
        shapes = 0
        for i, token in enumerate(tokens):
            if token in ("RECT", "POLYGON"):
                self.add(None, f"{kind} {LAYER}", bbox(read_points(tokens, i + 1)[0]))
                shapes += 1
        if not shapes:
            raise InputError("no RECT or POLYGON")

    # WIRES
    def read_net(self, tokens, special):
        net = tokens[1]
        layer, width, kind, path = None, self.wire_width, "wire", []

        def draw():
            if layer == LAYER:
                for p, q in zip(path, path[1:]):
                    self.add(net, f"{net} {kind} {LAYER}", segment(p, q, width, special))

        def start(i):
            nonlocal layer, width, kind, path
            draw()
            layer, kind, path = tokens[i], "wire", []
            if special:
                width, i = float(tokens[i + 1]), i + 1
            return i + 1

        i = 2
        while i < len(tokens):
            token = tokens[i]
            following = tokens[i + 1] if i + 1 < len(tokens) else ""
            if token == "+" and following in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = start(i + 2)
            elif token == "+" and following == "SHIELD":
                i = start(i + 3)
            elif token == "NEW":
                i = start(i + 1)
            elif token == "+" and following in ("SHAPE", "STYLE", "MASK") and layer:
                kind = tokens[i + 2].lower() if following == "SHAPE" else kind
                i += 3
            elif token == "+" and following in ("RECT", "POLYGON", "VIA"):
                draw()
                layer, path = None, []
                shape = tokens[i + 2]
                i = skip_options(tokens, i + 3)
                orient = tokens[i] if tokens[i] in ORIENTS else "N"
                points, i = read_points(tokens, i + (tokens[i] in ORIENTS))
                if following == "VIA":
                    rects = self.known_via(shape)[1]
                    self.shapes += [(net, f"{net} via {shape}", place(rect, p, orient)) for p in points for rect in rects]
                elif shape == LAYER:
                    self.add(net, f"{net} {following.lower()} {LAYER}", bbox(points))
            elif token == "+":
                draw()
                layer, path = None, []
                i += 2
                while i < len(tokens) and tokens[i] != "+":
                    if tokens[i] == LAYER:
                        raise InputError(f"{LAYER} under + {following}, which this check does not read")
                    i += 1
            elif layer is None:
                i += 1
            elif token == "(":
                point, i = read_point(tokens, i, path[-1] if path else (0, 0))
                path.append(point)
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif token == "TAPER":
                i += 1
            elif token == "VIRTUAL":
                draw()
                point, i = read_point(tokens, i + 1, path[-1])
                path = [point]
            elif token == "RECT":
                values, i = read_values(tokens, i + 1)
                x, y = path[-1][:2]
                dx0, dy0, dx1, dy1 = (float(value) for value in values)
                if layer == LAYER:
                    self.add(net, f"{net} rect {LAYER}", (x + dx0, y + dy0, x + dx1, y + dy1))
            else:
                i, layers = self.read_route_via(net, tokens, i, layer, path)
                draw()
                layer = next(iter(layers - {layer})) if layer in layers and len(layers) == 2 else None
                path = path[-1:]
        draw()

    def read_route_via(self, net, tokens, i, layer, path):
        name = tokens[i]
        found = self.via_layers(name)
        if found is None:
            # An unknown via can only reach TopMetal2 from TopMetal1 or TopMetal2.
            if layer in ("TopMetal1", LAYER):
                raise InputError(f"unknown via {name} on {layer}")
            found = (set(), [])
        layers, rects = found
        if LAYER in layers and layer not in layers:
            raise InputError(f"via {name} on {layer}")
        if not path:
            raise InputError(f"via {name} without a point")
        i += 1
        orient = "N"
        if i < len(tokens) and tokens[i] in ORIENTS:
            orient, i = tokens[i], i + 1
        columns, rows, step = 1, 1, (0, 0)
        if i < len(tokens) and tokens[i] == "DO":
            columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
            step, i = (float(tokens[i + 5]), float(tokens[i + 6])), i + 7
        x, y = path[-1][:2]
        for column in range(columns):
            for row in range(rows):
                at = (x + column * step[0], y + row * step[1])
                self.shapes += [(net, f"{net} via {name}", place(rect, at, orient)) for rect in rects]
        return i, layers


# LEF
def read_lef(path, macro, units):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"can't read {path}: {error}")
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise InputError(f"{path} has no MACRO {macro}")
    pins, obstructions = {rail: [] for rail in RAILS}, []
    pin, layer = None, None
    for statement in re.sub(r"#.*", "", body.group(1)).split(";"):
        tokens = statement.split()

        # PORT, OBS and END carry no semicolon, so they lead the next statement
        while tokens and tokens[0] in ("PIN", "PORT", "OBS", "END"):
            if tokens[0] == "PIN":
                pin, tokens = tokens[1], tokens[2:]
            elif tokens[0] == "END" and tokens[1:2] == [pin]:
                pin, tokens = None, tokens[2:]
            else:
                pin, tokens = "OBS" if tokens[0] == "OBS" else pin, tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "ORIGIN" and [float(value) for value in tokens[1:]] != [0, 0]:
            raise InputError(f"{path} has ORIGIN {' '.join(tokens[1:])}")
        if tokens[0] == "LAYER":
            layer = tokens[1]
        elif tokens[0] in ("RECT", "POLYGON") and layer == LAYER:
            values = [float(value) for value in tokens[3 if tokens[1] == "MASK" else 1:]]
            rect = tuple(round(value * units) for value in bbox(list(zip(values[::2], values[1::2]))))
            if pin == "OBS":
                obstructions.append((None, f"LEF OBS {LAYER}", rect))
            elif pin and pin.split(".")[0] in RAILS:
                pins[pin.split(".")[0]].append(rect)
        elif tokens[0] in ("PATH", "VIA") and (layer == LAYER or tokens[0] == "VIA") or "ITERATE" in tokens:
            raise InputError(f"{path} has {tokens[0]} in {pin}, which this check does not read")
    return pins, obstructions


# TAPS
def um(value, units):
    return f"{value / units:.3f}"


def text_of(rect, units):
    x0, y0, x1, y1 = (um(value, units) for value in rect)
    return f"( {x0} {y0} ) ( {x1} {y1} )"


def check(design, lef_pins, obstructions):
    units = design.units
    x0, y0, x1, y1 = design.die
    depth, window = EDGE_DEPTH * units, WINDOW * units
    failed = 0
    for rail in RAILS:
        def_pins = {tuple(round(value) for value in box) for box in design.pins[rail]}
        lef_differs = lef_pins is not None and sorted(lef_pins[rail]) != sorted(def_pins)
        blockers = [shape for shape in design.shapes + obstructions if shape[0] != rail]
        for edge in ("north", "south"):
            for sixth in POSITIONS:
                x = x0 + (x1 - x0) * sixth / 6
                if edge == "north":
                    boxes = [box for box in design.pins[rail] if box[1] >= y1 - depth and box[3] <= y1]
                else:
                    boxes = [box for box in design.pins[rail] if box[1] >= y0 and box[3] <= y0 + depth]
                boxes = sorted(box for box in boxes if box[0] < x + window and box[2] > x - window)
                reasons, lines = [], []
                if not boxes:
                    reasons.append(f"no {rail} {LAYER} pin within {WINDOW:.0f} um")
                else:
                    centre = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                    if abs(centre - x) > CENTRE_TOLERANCE * units:
                        reasons.append(f"taps centred at {um(centre, units)}, {um(centre - x, units)} um off")
                for box in boxes:
                    lines.append(f"  pin {text_of(box, units)}")
                    # The strap runs from the outline over the whole pin, so the pin is
                    # held to the same rule as the corridor in front of it.
                    corridor = (box[0], box[1], box[2], y1) if edge == "north" else (box[0], y0, box[2], box[3])
                    if (box[3] if edge == "north" else box[1]) == (y1 if edge == "north" else y0):
                        lines.append("    pin reaches the outline")
                    hits = [shape for shape in blockers if crosses(shape[2], corridor, SPACE * units)]
                    lines.append(f"    strap over the pin {text_of(corridor, units)} crosses {len(hits)} shapes")
                    lines += [f"      {label} {text_of(rect, units)}" for net, label, rect in hits]
                    if hits:
                        more = f" and {len(hits) - 1} more" if len(hits) > 1 else ""
                        reasons.append(f"corridor of pin at x {um(box[0], units)}..{um(box[2], units)} crosses {hits[0][1]}{more}")
                if lef_differs:
                    reasons.append(f"LEF pins of {rail} differ from the DEF")
                failed += bool(reasons)
                print(f"{rail} {edge} {um(x, units)}: " + ("FAIL " + ", ".join(reasons) if reasons else "ok"))
                print("\n".join(lines))
        if lef_differs:
            for where, rects in (("LEF", set(lef_pins[rail]) - def_pins), ("DEF", def_pins - set(lef_pins[rail]))):
                print(f"  {rail} pins only in the {where}: " + " ".join(text_of(rect, units) for rect in sorted(rects)))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check that a straight TopMetal2 strap from beyond the outline "
                                                 "reaches every supply tap of the top.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", help="the block's LEF abstract, checked for obstructions and pins as well")
    args = parser.parse_args()
    taps = len(RAILS) * 2 * len(POSITIONS)
    try:
        design = Design(args.def_file)
        if not any(design.pins.values()):
            raise InputError(f"no {LAYER} pins of {' or '.join(RAILS)} in {args.def_file}")
        lef_pins, obstructions = None, []
        if args.lef:
            lef_pins, obstructions = read_lef(args.lef, design.name, design.units)
    except (InputError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print(f"SUPPLY-TAPS FAIL {taps} of {taps} taps, not checked")
        return 1
    for error in design.errors:
        print(f"ERROR {error}")
    failed = check(design, lef_pins, obstructions)
    errors = f", {len(design.errors)} unread {LAYER} statement{'s' * (len(design.errors) > 1)}" if design.errors else ""
    if failed or design.errors:
        print(f"SUPPLY-TAPS FAIL {failed} of {taps} taps{errors}")
        return 1
    print(f"SUPPLY-TAPS PASS {taps} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
