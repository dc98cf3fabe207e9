#!/usr/bin/env python3
"""Check a block's LEF abstract against its netlist's ports, its obstructed layers and its supply taps."""

import argparse
import re
import sys
import tomllib


class CheckError(Exception):
    pass


def read_lef(path):
    """Pins as {name: (use, [(layer, rect)])} and obstructions as {layer: count}, of the one macro."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path}: more than one macro")
                macro = words[1]
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
                section = "pin"
            elif keyword == "USE" and section == "pin":
                pins[pin][0] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(value) for value in words[1:5]]
                if section == "pin":
                    pins[pin][1].append((layer, values))
                elif section == "obs":
                    obstructions[layer] = obstructions.get(layer, 0) + 1
                else:
                    raise CheckError(f"{path}:{number}: a rectangle outside a pin or OBS")
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                section = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def netlist_ports(path, level):
    """Bit names of the ports that the level's module declares."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    ports = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            match = declaration.match(line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    step = 1 if int(low) <= int(high) else -1
                    ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            elif ports and line.strip():
                break
    if not ports:
        raise CheckError(f"{path}: no ports of module {level}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("--obstructed", required=True, help="LAYER,... that OBS must cover")
    parser.add_argument("--supply", action="append", required=True,
                        help="NET:LAYER:COUNT supply pin shapes; COUNT 0 for at least one")
    parser.add_argument("--sources", help="sign-off configuration whose [power] sources must lie on the pins")
    args = parser.parse_args()

    faults = []
    try:
        macro, size, pins, obstructions = read_lef(args.lef)
        if macro != args.level:
            faults.append(f"the macro is {macro}, not {args.level}")

        # SIGNAL PINS
        signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
        ports = netlist_ports(args.netlist, args.level)
        for name in sorted(ports - signals)[:5]:
            faults.append(f"port {name} has no pin")
        for name in sorted(signals - ports)[:5]:
            faults.append(f"pin {name} is no port of the netlist")
        for name in sorted(name for name in signals if not pins[name][1])[:5]:
            faults.append(f"pin {name} has no shape")
        print(f"LEF {args.level}: {len(signals)} signal pins for {len(ports)} ports, size {size[0]} x {size[1]} um")

        # OBSTRUCTIONS
        for layer in args.obstructed.split(","):
            if not obstructions.get(layer):
                faults.append(f"no obstruction on {layer}")
        print(f"LEF {args.level}: obstructions " + ", ".join(f"{layer} {count}" for layer, count in obstructions.items()))

        # SUPPLY PINS
        for entry in args.supply:
            net, layer, count = entry.split(":")
            shapes = [rect for shape_layer, rect in pins.get(net, ["", []])[1] if shape_layer == layer]
            if pins.get(net, ["SIGNAL"])[0] not in ("POWER", "GROUND"):
                faults.append(f"{net} is no supply pin")
            elif int(count) and len(shapes) != int(count):
                faults.append(f"{net} has {len(shapes)} shapes on {layer}, not {count}")
            elif not shapes:
                faults.append(f"{net} has no shape on {layer}")
            print(f"LEF {args.level}: {net} {len(shapes)} shapes on {layer}")
        if args.sources:
            with open(args.sources, "rb") as handle:
                sources = tomllib.load(handle).get("power", {}).get("sources", {})
            if not sources:
                faults.append(f"{args.sources} names no supply sources")
            for net, points in sources.items():
                for layer, x, y in points:
                    rects = [rect for shape_layer, rect in pins.get(net, ["", []])[1] if shape_layer == layer]
                    if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects):
                        faults.append(f"no {net} pin on {layer} at the source ({x}, {y})")
            print(f"LEF {args.level}: " + ", ".join(f"{net} {len(points)} sources" for net, points in sources.items()))
    except (CheckError, OSError, ValueError, IndexError) as error:
        faults.append(str(error))

    for fault in faults:
        print(f"  {fault}")
    print(f"LEF-ABSTRACT {args.level} {'FAIL ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
