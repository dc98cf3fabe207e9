#!/usr/bin/env python3
"""Write one mode's constraints as sign-off reads them, whole or for the timing views."""

import argparse
import re
import sys
import tomllib

DRIVER = re.compile(r"^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*(;.*)?$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
REFERENCE = re.compile(r"^REFERENCE (\w+) (\S+)$")


def references(log):
    """The register that the helper chose for each clock, from a sign-off session's log."""
    found = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("REFERENCE"):
                match = REFERENCE.match(line.rstrip("\n"))
                if not match or match.group(1) in found:
                    sys.exit(f"{log}: unparsed or repeated line: {line.strip()}")
                found[match.group(1)] = match.group(2)
    return found


def resolve(lines, chosen, source):
    """Lines with the helper's source and calls replaced by propagated clocks and reference pins."""
    resolved = []
    sourced = False
    for number, line in enumerate(lines, 1):
        if HELPER.match(line):
            sourced = True
            resolved += ["# Port budgets count from the clock arrival at the register nearest the mean",
                         "# latency of its clock, at this corner of the delivered layout."]
            continue
        for clock in ARRIVAL.findall(line):
            if clock not in chosen:
                sys.exit(f"{source}: line {number}: no register was chosen for {clock}")
        line = ARRIVAL.sub(lambda match: f"[list -clock {match.group(1)} -reference_pin "
                                         f"[get_pins {{{chosen[match.group(1)]}}}]]", line)
        if re.search(r"\b(source|mean_clock_arrival|at_mean_arrival|clock_arrival)\b", line.split("#", 1)[0]):
            sys.exit(f"{source}: line {number}: cannot resolve: {line.strip()}")
        resolved.append(line)
    if not sourced:
        sys.exit(f"{source}: the helper is never sourced")
    return resolved + ["", "# Sign-off times with every clock propagated.", "set_propagated_clock [all_clocks]"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("mode")
    parser.add_argument("output")
    parser.add_argument("--form", choices=("whole", "views", "driven", "handoff"), default="whole",
                        help="views: no driving cells and no derates; driven: the same with "
                             "the driving cells back on the data inputs; handoff: whole, with the "
                             "helper's references resolved from --references")
    parser.add_argument("--references", help="log of the corner's sign-off session, for the handoff form")
    parser.add_argument("--corner", help="the corner of that session, for the handoff form's first lines")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        modes = {mode["name"]: mode for mode in tomllib.load(handle).get("mode", [])}
    if args.mode not in modes:
        sys.exit(f"{args.config} has no mode {args.mode}")
    mode = modes[args.mode]

    # Sign-off names the mode to the SDC and sets the mode's variables before it.
    lines = [f"set ::SIGNOFF_MODE {args.mode}"]
    lines += [f"set {name} {value}" for name, value in mode.get("vars", {}).items()]
    for path in mode["sdc"]:
        with open(path) as handle:
            lines += handle.read().splitlines()

    # The timing model takes the session's derates into its arcs, and a driving
    # cell on a clock port into every arc, so the views are written without both.
    if args.form in ("views", "driven"):
        drivers = [DRIVER.match(line) for line in lines if "set_driving_cell" in line]
        if not drivers or not all(drivers):
            sys.exit(f"{args.config} {args.mode}: a set_driving_cell that is not on [all_inputs]")
        lines = [line for line in lines if not re.match(r"^\s*(set_driving_cell|set_timing_derate)\s", line)]
        if args.form == "driven":
            lines += [f"{match.group(1)}[all_inputs -no_clocks]" for match in drivers]

    # The hand-off names the registers that the helper chose in a session of the
    # corner, so that it reads no file of sign-off's installation.
    if args.form == "handoff":
        if not args.references or not args.corner:
            sys.exit("the handoff form needs --references and --corner")
        lines = [f"# The {args.mode} mode at the {args.corner} corner as sign-off reads it, written by make handoff.",
                 "# Valid only with the handed-off netlist and SPEF of this corner.",
                 *resolve(lines, references(args.references), f"{args.config} {args.mode}")]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
