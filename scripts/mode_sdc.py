#!/usr/bin/env python3
"""Write one mode's constraints as sign-off reads them, whole or for the timing views."""

import argparse
import re
import sys
import tomllib

DRIVER = re.compile(r"^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("mode")
    parser.add_argument("output")
    parser.add_argument("--form", choices=("whole", "views", "driven"), default="whole",
                        help="views: no driving cells and no derates; driven: the same with "
                             "the driving cells back on the data inputs")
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
    if args.form != "whole":
        drivers = [DRIVER.match(line) for line in lines if "set_driving_cell" in line]
        if not drivers or not all(drivers):
            sys.exit(f"{args.config} {args.mode}: a set_driving_cell that is not on [all_inputs]")
        lines = [line for line in lines if not re.match(r"^\s*(set_driving_cell|set_timing_derate)\s", line)]
        if args.form == "driven":
            lines += [f"{match.group(1)}[all_inputs -no_clocks]" for match in drivers]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
