#!/usr/bin/env python3
"""Compare a block's timing models with timing of its routed netlist and parasitics at its ports."""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PORT_LINE = re.compile(r"^PORT (\S+) (input|output|inout) (\S+) (\S+) (\S+) (\S+)$")
DONE_LINE = re.compile(r"^PORTS done (\d+)$")
ANNOTATION_LINE = re.compile(r"^ANNOTATION (\d+) drivers of inputs without parasitics, (\d+) partly$")
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$")
# The four slacks of a port, in the order the session prints them.
CHECKS = {"input": ("setup rise", "setup fall", "hold rise", "hold fall"),
          "output": ("max out rise", "max out fall", "min out rise", "min out fall")}


class CheckError(Exception):
    pass


def pairs(values, what):
    found = {}
    for value in values:
        key, sep, path = value.partition("=")
        if not sep or not key or not path:
            raise CheckError(f"{what} '{value}' is not KEY=FILE")
        found[key] = path
    return found


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing file {path}")
    return path


# WRAPPER
# The ports of the level's module, taken from the routed netlist that holds it,
# around one instance of the model.
def module_ports(netlist, level):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and line.strip() and not line.strip().startswith("//"):
                break
    return ports


def write_wrapper(netlists, level, path):
    found = [ports for ports in (module_ports(netlist, level) for netlist in netlists) if ports]
    if len(found) != 1:
        raise CheckError(f"{len(found)} of the netlists hold module {level} with ports, not one")
    ports = found[0]
    top = f"{level}_model_wrapper"
    with open(path, "w") as out:
        out.write(f"module {top} ({', '.join(name for _, _, name in ports)});\n")
        for direction, bus, name in ports:
            out.write(f"  {direction} {bus + ' ' if bus else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for _, _, name in ports)
        out.write(f"  {level} u_model ({connections});\nendmodule\n")
    return top, len(ports)


# ONE SESSION
def run_session(label, env, out, annotated):
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        raise CheckError("PNR_RUN does not name the layout tool")
    log = os.path.join(out, f"{label}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["env", *command, os.path.join(HERE, "timing_model_ports.tcl")],
                                    env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label}: timed out, see {log}")
    if status != 0:
        raise CheckError(f"{label}: the session ended with status {status}, see {log}")
    return read_ports(log, annotated)


def value(text, log):
    if text in ("INF", "-INF", "inf", "-inf"):
        return None
    if not NUMBER.match(text):
        raise CheckError(f"{log}: unparsed slack '{text}'")
    number = float(text)
    return None if abs(number) >= 1e20 else number


def read_ports(log, annotated):
    ports = {}
    done = None
    annotation = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("ANNOTATION "):
                match = ANNOTATION_LINE.match(line)
                if not match:
                    raise CheckError(f"{log}: unparsed line: {line}")
                annotation = (int(match.group(1)), int(match.group(2)))
            elif line.startswith("PORTS "):
                match = DONE_LINE.match(line)
                if not match:
                    raise CheckError(f"{log}: unparsed line: {line}")
                done = int(match.group(1))
            elif line.startswith("PORT"):
                match = PORT_LINE.match(line)
                if not match:
                    raise CheckError(f"{log}: unparsed line: {line}")
                name, direction, *slacks = match.groups()
                if direction == "inout":
                    raise CheckError(f"{log}: inout port {name} is not compared")
                ports[name] = (direction, [value(text, log) for text in slacks])
    if annotated and annotation is None:
        raise CheckError(f"{log}: no count of the drivers without parasitics")
    if annotated and annotation != (0, 0):
        raise CheckError(f"{log}: {annotation[0]} drivers of inputs without parasitics, {annotation[1]} partly")
    if done is None:
        raise CheckError(f"{log}: the session did not finish its port list")
    if done != len(ports):
        raise CheckError(f"{log}: {len(ports)} ports read of {done} printed")
    return ports


# COMPARISON
def group_of(port):
    return port.split("_", 1)[0]


def compare(flat, model, label):
    """Rows of port, check and model minus netlist slack, and the checks timed on one side only."""
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise CheckError(f"{label}: the two sides have different ports: {', '.join(only[:8])}")
    rows = []
    one_sided = []
    for port in sorted(flat):
        direction, flat_slacks = flat[port]
        if model[port][0] != direction:
            raise CheckError(f"{label}: {port} is an {direction} in the netlist and not in the model")
        for check, routed, modelled in zip(CHECKS[direction], flat_slacks, model[port][1]):
            if routed is None and modelled is None:
                continue
            if routed is None or modelled is None:
                one_sided.append(f"{port} {check} ({'model' if routed is None else 'netlist'} only)")
                continue
            rows.append((port, check, modelled - routed))
    return rows, one_sided


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="routed netlists, read in this order")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF of the level")
    parser.add_argument("--part-cell", help="cell name of a hardened partition inside the level")
    parser.add_argument("--part-spef", action="append", default=[], help="CORNER=SPEF of the partition")
    parser.add_argument("--model", action="append", required=True, help="CORNER:MODE=Liberty model")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SDC, the same for both sides")
    parser.add_argument("--groups", action="append", required=True,
                        help="MODE=PREFIX,... port groups that must have timed ports in that mode")
    parser.add_argument("--corner", action="append", required=True, help="corner to compare")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("--unjudged", action="append", default=[],
                        help="port that is measured and printed but not judged")
    parser.add_argument("--estimate", help="why the figures are estimates, if they are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    worst_of = {}
    unjudged = {}
    try:
        os.makedirs(args.out, exist_ok=True)
        sdcs = pairs(args.sdc, "--sdc")
        groups = {mode: set(prefixes.split(",")) for mode, prefixes in pairs(args.groups, "--groups").items()}
        if set(groups) != set(sdcs):
            raise CheckError("--groups and --sdc name different modes")
        models = pairs(args.model, "--model")
        spefs = pairs(args.spef, "--spef")
        part_spefs = pairs(args.part_spef, "--part-spef")
        for path in args.netlist + list(sdcs.values()):
            need_file(path)
        wrapper = os.path.join(args.out, f"{args.level}_model_wrapper.v")
        wrapper_top, count = write_wrapper(args.netlist, args.level, wrapper)
        print(f"{args.level}: {count} ports in the wrapper")

        for corner in args.corner:
            for mode, sdc in sdcs.items():
                label = f"{args.level} {corner} {mode}"
                model = need_file(models.get(f"{corner}:{mode}", os.path.join(args.out, "none")))
                common = {"PORTS_CORNER": corner, "PORTS_SDC": os.path.abspath(sdc)}
                flat_env = {**common, "PORTS_SIDE": "flat", "PORTS_DESIGN": args.level,
                            "PORTS_NETLISTS": " ".join(os.path.abspath(path) for path in args.netlist),
                            "PORTS_SPEF": os.path.abspath(need_file(spefs.get(corner, "-")))}
                if args.part_cell:
                    flat_env["PORTS_PART_CELL"] = args.part_cell
                    flat_env["PORTS_PART_SPEF"] = os.path.abspath(need_file(part_spefs.get(corner, "-")))
                model_env = {**common, "PORTS_SIDE": "model", "PORTS_MODEL": os.path.abspath(model),
                             "PORTS_WRAPPER": os.path.abspath(wrapper), "PORTS_WRAPPER_TOP": wrapper_top}
                flat = run_session(f"{corner}_{mode}_netlist", flat_env, args.out, True)
                modelled = run_session(f"{corner}_{mode}_model", model_env, args.out, False)
                rows, one_sided = compare(flat, modelled, label)
                missing = set(args.unjudged) - set(flat)
                if missing:
                    raise CheckError(f"{label}: no port {', '.join(sorted(missing))}")

                # Worst difference of each group and check, in setup, hold and
                # clock-to-output, the latter by the output's max and min.
                worst = {}
                for port, check, difference in rows:
                    if port in args.unjudged:
                        if abs(difference) > abs(unjudged.get(port, 0.0)):
                            unjudged[port] = difference
                        print(f"skip {corner:4} {mode:5} {port:14} {check:13} {difference * 1000:+8.1f} ps  not judged")
                        continue
                    key = (group_of(port), check.rsplit(" ", 1)[0])
                    if key not in worst or abs(difference) > abs(worst[key][0]):
                        worst[key] = (difference, port, check.rsplit(" ", 1)[1])
                for (group, check), (difference, port, edge) in sorted(worst.items()):
                    verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
                    print(f"{verdict:4} {corner:4} {mode:5} {group:6} {check:8} {difference * 1000:+8.1f} ps  {port} {edge}")
                    if verdict != "ok":
                        failures.append(f"{label}: {group} {check} differs by {difference * 1000:+.1f} ps at {port} {edge}")
                    worst_of[(corner, group)] = max(worst_of.get((corner, group), 0.0), abs(difference))

                missing = sorted(groups[mode] - {group for group, _ in worst})
                if missing:
                    failures.append(f"{label}: no timed port in group {', '.join(missing)}")
                if one_sided:
                    failures.append(f"{label}: {len(one_sided)} checks on one side only, first {one_sided[0]}")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    figures = []
    for corner in args.corner:
        entries = [f"{group}_ {value * 1000:.1f}" for (where, group), value in sorted(worst_of.items()) if where == corner]
        if entries:
            figures.append(f"{corner} " + ", ".join(entries))
    text = "; ".join(figures) if figures else "none"
    if unjudged:
        text += "; not judged " + ", ".join(f"{port} {abs(value) * 1000:.1f}" for port, value in sorted(unjudged.items()))
    if args.estimate:
        text += f" (estimate: {args.estimate})"
    for failure in failures:
        print(f"  {failure}")
    verdict = f"FAIL {len(failures)} faults" if failures else f"PASS within {args.tolerance * 1000:.0f} ps"
    print(f"TIMING-MODEL {args.level} {verdict}; worst |model - netlist| ps: {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
