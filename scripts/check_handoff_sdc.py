#!/usr/bin/env python3
"""Check that the handed-off SDC reads no file and times every port group as the project's own constraints do."""

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys

from compare_timing_model import CheckError, need_file, pairs, read_ports

HERE = os.path.dirname(os.path.abspath(__file__))
# A command that reads a file or runs a program, where Tcl would take it as a command.
READER = re.compile(r"(?:^|[;\[{])\s*(source|open|close|file|exec|glob|load|cd|socket|chan|gets|include|package"
                    r"|interp|auto_load|read_\w+|at_mean_arrival|mean_clock_arrival)(?=$|[\s;\]}])")
# The helper by name or path, anywhere, comments included.
HELPER = re.compile(r"sdc\.tcl|/opt/|clock_arrival")
CHECKS = {"setup": (0, 1), "hold": (2, 3)}


def scan(path):
    """Lines of the SDC that read a file, run a program or name the helper."""
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = "" if line.lstrip().startswith("#") else line.split(";#", 1)[0]
            match = READER.search(code) or HELPER.search(line)
            if match:
                faults.append(f"{path}:{number}: {match.group(0).strip(' ;[{')}: {line.strip()}")
    return faults


# ONE SESSION
def run_session(timer, label, env, out):
    log = os.path.join(out, f"{label}.log")
    with open(log, "w") as handle:
        try:
            subprocess.run([*timer, os.path.join(HERE, "handoff_sdc_ports.tcl")], env={**os.environ, **env},
                           stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label}: timed out, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    if errors:
        raise CheckError(f"{label}: {errors[0]} (see {log})")
    return read_ports(log, False)


# COMPARISON
def group_of(port):
    return port.split("_", 1)[0]


def worst(ports, unjudged):
    """{(group, check): slack} over the ports, with None where no port of the group is timed."""
    found = {}
    for port, (_, slacks) in ports.items():
        if port in unjudged:
            continue
        for check, columns in CHECKS.items():
            values = [slacks[column] for column in columns if slacks[column] is not None]
            key = (group_of(port), check)
            current = found.get(key)
            if values:
                found[key] = min(values) if current is None else min(current, *values)
            else:
                found.setdefault(key, None)
    return found


def compare(own, handed, groups, unjudged, tolerance, label):
    """Printed rows, faults, and the largest difference of a judged group."""
    faults = []
    largest = 0.0
    if set(own) != set(handed):
        only = sorted(set(own) ^ set(handed))
        raise CheckError(f"{label}: the two sides have different ports: {', '.join(only[:8])}")
    for port in sorted(own):
        for column, (mine, theirs) in enumerate(zip(own[port][1], handed[port][1])):
            if (mine is None) != (theirs is None):
                faults.append(f"{label}: {port} is timed on one side only ({'setup' if column < 2 else 'hold'})")
    mine, theirs = worst(own, unjudged), worst(handed, unjudged)
    for group in sorted(groups):
        for check in CHECKS:
            if mine.get((group, check)) is None or theirs.get((group, check)) is None:
                faults.append(f"{label}: no timed port in group {group} ({check})")
    for (group, check), value in sorted(mine.items()):
        other = theirs.get((group, check))
        if value is None and other is None:
            print(f"     {label:20} {group:6} {check:5} no timed port")
            continue
        if value is None or other is None:
            continue
        difference = other - value
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        print(f"{verdict:4} {label:20} {group:6} {check:5} own {value:10.6f}  hand-off {other:10.6f}  "
              f"{difference * 1000:+8.3f} ps")
        if verdict != "ok":
            faults.append(f"{label}: {group} {check} worst slack differs by {difference * 1000:+.3f} ps")
        largest = max(largest, abs(difference))
    for port in sorted(unjudged):
        if port not in own:
            faults.append(f"{label}: no port {port}")
            continue
        differences = [b - a for a, b in zip(own[port][1], handed[port][1]) if a is not None and b is not None]
        text = f"{max(differences, key=abs) * 1000:+8.3f} ps" if differences else "untimed"
        print(f"skip {label:20} {port:14} {text}  not judged")
    return faults, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--netlist", action="append", required=True, help="routed netlists, read in this order")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF of the level")
    parser.add_argument("--lib", action="append", default=[], help="MODE:CORNER=further Liberty, a partition's model")
    parser.add_argument("--sdc", action="append", required=True, help="MODE:CORNER=handed-off SDC")
    parser.add_argument("--own", action="append", required=True,
                        help="MODE:CORNER=log of the session with the project's own constraints")
    parser.add_argument("--groups", action="append", required=True,
                        help="MODE=PREFIX,... port groups that must have timed ports in that mode")
    parser.add_argument("--unjudged", action="append", default=[],
                        help="port that is measured and printed but not judged")
    parser.add_argument("--scan", action="append", default=[], help="folder whose every SDC must read no file")
    parser.add_argument("--timer", required=True, help="command line of the timer that reads the hand-off")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    largest = {}
    scanned = set()
    try:
        os.makedirs(args.out, exist_ok=True)
        sdcs = pairs(args.sdc, "--sdc")
        owns = pairs(args.own, "--own")
        libs = pairs(args.lib, "--lib")
        spefs = pairs(args.spef, "--spef")
        groups = {mode: set(prefixes.split(",")) for mode, prefixes in pairs(args.groups, "--groups").items()}
        if set(sdcs) != set(owns):
            raise CheckError("--sdc and --own name different modes and corners")
        for path in args.netlist + list(sdcs.values()) + list(owns.values()):
            need_file(path)

        # FILES THE SDC READS
        for folder in args.scan:
            if not os.path.isdir(folder):
                raise CheckError(f"missing folder {folder}")
            scanned.update(glob.glob(os.path.join(folder, "*.sdc")))
        scanned.update(sdcs.values())
        for path in sorted(scanned):
            faults += scan(path)

        # TIMING
        timer = shlex.split(args.timer)
        if not timer:
            raise CheckError("--timer names no command")
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for key, sdc in sdcs.items():
                mode, sep, corner = key.partition(":")
                if not sep or mode not in groups:
                    raise CheckError(f"--sdc {key}: not MODE:CORNER of a mode with --groups")
                env = {"SDC_SIDE": "handoff", "SDC_CORNER": corner, "SDC_DESIGN": args.level,
                       "SDC_NETLISTS": " ".join(os.path.abspath(path) for path in args.netlist),
                       "SDC_SPEF": os.path.abspath(need_file(spefs.get(corner, os.path.join(args.out, "none")))),
                       "SDC_LIBS": " ".join(os.path.abspath(need_file(path)) for name, path in libs.items() if name == key),
                       "SDC_LEFS": "", "SDC_FILE": os.path.abspath(sdc)}
                sessions[key] = pool.submit(run_session, timer, f"{mode}_{corner}", env, args.out)
            for key in sessions:
                mode, _, corner = key.partition(":")
                label = f"{args.level} {mode} {corner}"
                try:
                    handed = sessions[key].result()
                    own = read_ports(owns[key], False)
                    found, difference = compare(own, handed, groups[mode], set(args.unjudged), args.tolerance, label)
                except CheckError as error:
                    faults.append(str(error))
                    continue
                faults += found
                largest[corner] = max(largest.get(corner, 0.0), difference)
    except (CheckError, OSError) as error:
        faults.append(str(error))

    for fault in faults:
        print(f"  {fault}")
    figures = ", ".join(f"{corner} {value * 1000:.3f}" for corner, value in largest.items()) or "none"
    verdict = f"FAIL {len(faults)} faults" if faults else f"PASS within {args.tolerance * 1000:.0f} ps"
    print(f"HANDOFF-SDC {args.level} {verdict}; worst |hand-off - own| ps: {figures}; "
          f"{len(scanned)} SDC files scanned for file reads")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
