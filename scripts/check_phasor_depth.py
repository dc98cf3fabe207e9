#!/usr/bin/env python3
"""Count the registers on every phasor path from the NCO to the four partitions.

Usage: check_phasor_depth.py NETLIST.v REGISTERS LIBERTY...

Every bit of each partition's in_phasor is traced back through the top's netlist,
across buffers and gates and through the D input of each register, until it meets
the NCO's phasor register. Each path must hold exactly REGISTERS registers, that
one included. Exits 1 on a miss and 2 when an input can't be read or parsed.
"""
import re
import sys

PARTITIONS = ("u_subarray0", "u_subarray1", "u_subarray2", "u_subarray3")
BUS = "in_phasor"
WIDTH = 24
SOURCE = re.compile(r"^u_nco\.phasor\[\d+\]")
DATA_PIN = "D"
SEARCH_LIMIT = 8

misses = []


def fail(text):
    misses.append(text)
    print(f"MISS {text}")


def stop(text):
    print(f"ERROR {text}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"can't read {path}: {error}")


def read_liberty(paths):
    """{cell: ({pin: direction}, sequential)} from the Liberty files."""
    cells = {}
    for path in paths:
        text = read(path)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        if not starts:
            stop(f"{path} has no cells")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            headers = list(re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", body, re.M))
            for number, header in enumerate(headers):
                stretch = body[header.end():headers[number + 1].start() if number + 1 < len(headers) else len(body)]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", stretch, re.M)
                if direction:
                    pins.setdefault(header.group(1), direction.group(1))
            sequential = re.search(r"^\s*(ff|latch|ff_bank)\s*\(", body, re.M) is not None
            cells[match.group(1)] = (pins, sequential)
    return cells


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_nets(text):
    """Nets of a connection, one a bit, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(f"unbalanced concatenation {text[:60]}")
        parts = re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1] + " ")
        return [unescape(part) for part in parts]
    return [unescape(text)]


def read_netlist(path, top, cells):
    text = read(path)
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        stop(f"{path} has no module {top}")
    body = module.group(0)
    drivers = {}
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in statement.finditer(body):
        master, name, ports = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master not in cells:
            stop(f"cell {master} of {name} is in no Liberty file")
        directions, sequential = cells[master]
        pins = {}
        for port in re.finditer(r"\.(\\\S+|[\w\[\]]+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            pin = unescape(port.group(1))
            try:
                pins[pin] = split_nets(port.group(2))
            except ValueError as error:
                stop(f"{name}: {error}")
            direction = directions.get(pin)
            if direction is None:
                stop(f"{master} has no pin {pin}")
            if direction == "output":
                for net in pins[pin]:
                    drivers[net] = (name, pin)
        instances[name] = (master, pins, sequential)
    if not instances:
        stop(f"no instances in {top}")
    for assign in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", body, re.M):
        drivers[unescape(assign.group(1))] = ("assign", unescape(assign.group(2)))
    return instances, drivers


def depths(net, instances, drivers):
    """Register counts of every way from the net back to the NCO's phasor register."""
    found = set()
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, count = todo.pop()
        if (net, count) in seen:
            continue
        seen.add((net, count))
        if net not in drivers:
            return None, f"{net} has no driver in the netlist"
        name, pin = drivers[net]
        if name == "assign":
            todo.append((pin, count))
            continue
        master, pins, sequential = instances[name]
        if sequential:
            count += 1
            if SOURCE.match(name):
                found.add(count)
                continue
            if count >= SEARCH_LIMIT:
                return None, f"no phasor register within {SEARCH_LIMIT} registers, at {name}"
            if DATA_PIN not in pins:
                return None, f"register {name} ({master}) has no {DATA_PIN} pin"
            todo.extend((source, count) for source in pins[DATA_PIN])
            continue
        inputs = [source for other, nets in pins.items() if other != pin for source in nets]
        if not inputs:
            return None, f"{net} comes from {name} ({master}), which has no inputs"
        todo.extend((source, count) for source in inputs)
    return found, None


def main(netlist, expected, liberty):
    cells = read_liberty(liberty)
    instances, drivers = read_netlist(netlist, "compass_acq", cells)
    counts = {}
    for partition in PARTITIONS:
        if partition not in instances:
            fail(f"{partition} is not in the netlist")
            continue
        nets = instances[partition][1].get(BUS)
        if nets is None or len(nets) != WIDTH:
            fail(f"{partition}.{BUS} has {0 if nets is None else len(nets)} bits, not {WIDTH}")
            continue
        for bit, net in enumerate(reversed(nets)):
            found, error = depths(net, instances, drivers)
            if error:
                fail(f"{partition}.{BUS}[{bit}]: {error}")
                continue
            if found != {expected}:
                fail(f"{partition}.{BUS}[{bit}] has {sorted(found)} registers from the NCO, not {expected}")
            counts.setdefault(partition, set()).update(found)
    for partition, found in counts.items():
        print(f"{partition}: {WIDTH} phasor bits, {'/'.join(str(count) for count in sorted(found))} registers each")
    if misses:
        print(f"PHASOR DEPTH FAIL: {len(misses)} misses")
        return 1
    print(f"PHASOR DEPTH PASS: {len(PARTITIONS) * WIDTH} paths with {expected} registers")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        stop(__doc__.strip().splitlines()[2])
    try:
        expected = int(sys.argv[2])
    except ValueError:
        stop(f"REGISTERS must be a number, not {sys.argv[2]}")
    sys.exit(main(sys.argv[1], expected, sys.argv[3:]))
