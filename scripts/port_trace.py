#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import re
import sys


# PORT LISTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def module_ports(module, files):
    found = []
    for path in files:
        text = strip_comments(open(path).read())
        for match in re.finditer(rf"\bmodule\s+{module}\b", text):
            found.append((path, text, match.end()))
    if len(found) != 1:
        raise ValueError(f"module {module} found {len(found)} times")
    path, text, position = found[0]

    position = len(text) - len(text[position:].lstrip())
    if text.startswith("#", position):
        position = balanced(text, text.index("(", position)) + 1
    header = text[text.index("(", position) + 1:balanced(text, text.index("(", position))]
    header = re.sub(r"\[[^\]]*\]", " ", header)

    names = []
    direction = None
    for piece in header.split(","):
        words = re.findall(r"[A-Za-z_]\w*", piece)
        if not words:
            raise ValueError(f"{path}: port list of {module} not read")
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None:
            raise ValueError(f"{path}: port {words[-1]} of {module} has no direction")
        names.append((words[-1], direction))
    return names


def ports(args):
    try:
        names = module_ports(args.module, args.files)
    except (OSError, ValueError) as error:
        print(f"ports: {error}")
        return 1
    print("\n".join(name for name, direction in names if not args.outputs or direction == "output"))
    return 0


# RECORDS
UNKNOWN = re.compile("[xXzZ]")


def fields(line, names, where):
    values = line.split()
    if len(values) != len(names):
        raise ValueError(f"{where}: {len(values)} fields where the header has {len(names)}")
    return values


def compare_pair(path_a, path_b, name, port_lists, judged=None, offsets=None):
    with open(path_a) as file_a, open(path_b) as file_b:
        header_a = file_a.readline().split()
        header_b = file_b.readline().split()
        if header_a[:2] != ["cycle", "time_ns"] or header_a[2:] not in port_lists:
            raise ValueError(f"{name}: header names no module's ports in order")
        if header_a != header_b:
            raise ValueError(f"{name}: headers differ")

        # OFFSETS
        # A port with an offset of k cycles is compared as B at cycle n against A at
        # cycle n - k. Its first k cycles in B (or last -k in A) have no partner.
        shifted = {header_a.index(port): cycles for port, cycles in (offsets or {}).items()
                   if port in header_a and (judged is None or port in judged)}
        depth = max((abs(cycles) for cycles in shifted.values()), default=0)
        history_a = collections.deque(maxlen=depth + 1)
        history_b = collections.deque(maxlen=depth + 1)

        cycles = 0
        first = None
        known = None
        differing = 0
        for number, (line_a, line_b) in enumerate(itertools.zip_longest(file_a, file_b), start=2):
            if line_a is None or line_b is None:
                short = "A" if line_a is None else "B"
                raise ValueError(f"{name}: design {short}'s record ends after {cycles} cycles, the other goes on")
            cycles += 1
            values_a = fields(line_a, header_a, f"{name} line {number} of A")
            if line_a == line_b and not shifted:
                continue
            values_b = fields(line_b, header_b, f"{name} line {number} of B")
            changed = [(port, a, b) for index, (port, a, b) in enumerate(zip(header_a, values_a, values_b))
                       if a != b and index not in shifted and (judged is None or port in judged)]
            if shifted:
                history_a.append(values_a)
                history_b.append(values_b)
                for index, offset in shifted.items():
                    if len(history_a) <= abs(offset):
                        continue
                    a = history_a[-1 - offset][index] if offset > 0 else values_a[index]
                    b = history_b[-1 + offset][index] if offset < 0 else values_b[index]
                    if a != b:
                        changed.append((header_a[index], a, b))
            if not changed:
                continue
            differing += 1
            if first is None:
                first = (int(values_a[0]), values_a[1], changed)
            if known is None:
                changed = [(port, a, b) for port, a, b in changed if not UNKNOWN.search(a + b)]
                if changed:
                    known = (int(values_a[0]), values_a[1], changed)
        if cycles == 0:
            raise ValueError(f"{name}: empty record")
    return cycles, first, known, differing


def compare(args):
    port_lists = []
    for path in args.ports:
        with open(path) as handle:
            port_lists.append(handle.read().split())

    # RECORD FILES
    names_a = sorted(name for name in os.listdir(args.folder_a) if name.endswith(".trace"))
    names_b = sorted(name for name in os.listdir(args.folder_b) if name.endswith(".trace"))
    if not names_a:
        print(f"{args.run}: no records from design A")
        return 1
    if names_a != names_b:
        only_a = " ".join(sorted(set(names_a) - set(names_b))) or "-"
        only_b = " ".join(sorted(set(names_b) - set(names_a))) or "-"
        print(f"{args.run}: records differ, only A: {only_a}, only B: {only_b}")
        return 1

    # EDGE BY EDGE
    # Below the DUT, an instance's inputs are nets of the design that its drivers
    # may leave anywhere while their valid is low, and its outputs are compared.
    # The instance's own level compares its inputs as well, in its own bench.
    outputs = set()
    for path in args.outputs or []:
        with open(path) as handle:
            outputs.update(handle.read().split())
    offsets = {}
    for entry in args.offsets or []:
        match = re.fullmatch(r"([A-Za-z_]\w*):(-?\d+)", entry)
        if not match or match.group(1) in offsets:
            print(f"{args.run}: offset '{entry}' is not one port:cycles entry")
            return 1
        offsets[match.group(1)] = int(match.group(2))
    listed = set(itertools.chain.from_iterable(port_lists))
    unknown = sorted(port for port in offsets if port not in listed)
    if unknown:
        print(f"{args.run}: offset of {' '.join(unknown)}, which no record holds")
        return 1

    dut = min((name[:-6] for name in names_a), key=len)
    results = {}
    for name in names_a:
        nested = name[:-6] != dut
        if nested and not args.outputs:
            print(f"{args.run}: record {name} lies below the DUT, and no output list was given")
            return 1
        try:
            results[name[:-6]] = compare_pair(os.path.join(args.folder_a, name), os.path.join(args.folder_b, name),
                                              name, port_lists, outputs | {"cycle", "time_ns"} if nested else None,
                                              offsets)
        except (ValueError, UnicodeDecodeError) as error:
            print(f"{args.run}: {error}")
            return 1

    cycles = results[dut][0]
    if any(result[0] != cycles for result in results.values()):
        listing = ", ".join(f"{name} {result[0]}" for name, result in results.items())
        print(f"{args.run}: records of different length ({listing})")
        return 1

    differing = {name: result for name, result in results.items() if result[1] is not None}
    if not differing:
        plural = "" if len(results) == 1 else "s"
        shifts = ", offsets " + " ".join(args.offsets) if offsets else ""
        print(f"{args.run}: {cycles} cycles, {len(results)} record{plural} identical{shifts}")
        return 0

    # The first difference of the run, then each differing record. Where the first
    # difference is between unknown values alone, the first between known values follows.
    earliest = min(differing, key=lambda name: (differing[name][1][0], name))
    _, first, known, _ = differing[earliest]
    reports = [("first difference", first)]
    if known is not None and known[0] != first[0]:
        reports.append(("first difference between known values", known))
    for label, (cycle, time, changed) in reports:
        for port, value_a, value_b in changed:
            print(f"{args.run}: {label} at cycle {cycle} ({time} ns), {earliest} {port}: A {value_a}, B {value_b}")
    for name, (_, first, _, count) in sorted(differing.items()):
        print(f"{args.run}: {name} differs in {count} of {cycles} cycles from cycle {first[0]}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("ports")
    command.add_argument("module")
    command.add_argument("files", nargs="+")
    command.add_argument("--outputs", action="store_true", help="list the output ports alone")
    command.set_defaults(action=ports)
    command = commands.add_parser("compare")
    command.add_argument("run")
    command.add_argument("folder_a")
    command.add_argument("folder_b")
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--outputs", nargs="+", help="output lists of the modules below the DUT")
    command.add_argument("--offsets", nargs="*", help="port:cycles, B's port that many cycles behind A's")
    command.set_defaults(action=compare)
    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    sys.exit(main())
