#!/usr/bin/env python3
"""Check the period that each SDC gives a clock, as plain Tcl reads the file."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCK_LINE = re.compile(r"^CLOCK (\S+) (\S+)$")


def clocks(path):
    """{clock: period text} of the SDC, or an error message."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None, "missing file"
    try:
        result = subprocess.run(["tclsh", os.path.join(HERE, "sdc_clocks.tcl"), path],
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"tclsh did not run: {error}"
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "CLOCKS done" not in lines:
        reason = (result.stderr.strip().splitlines() or ["no output"])[0]
        return None, f"not read to its end ({reason})"
    found = {}
    for line in lines:
        if line == "CLOCKS done":
            continue
        match = CLOCK_LINE.match(line)
        if not match:
            return None, f"unparsed line: {line}"
        if match.group(1) in found:
            return None, f"clock {match.group(1)} is created twice"
        found[match.group(1)] = match.group(2)
    return found, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True, help="expected period, ns")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.sdc:
        found, error = clocks(path)
        if error is None and args.clock not in found:
            error = f"no clock {args.clock}"
        if error is None:
            try:
                period = float(found[args.clock])
            except ValueError:
                period = None
            if period is None or abs(period - args.period) > 1e-6:
                error = f"{args.clock} at {found[args.clock]} ns, not {args.period:g} ns"
        if error:
            print(f"FAIL {path}: {error}")
            failed += 1
        else:
            print(f"ok   {path}: {args.clock} at {args.period:g} ns")
    if failed:
        print(f"SDC-PERIOD FAIL {failed} of {len(args.sdc)} files")
        return 1
    print(f"SDC-PERIOD PASS {len(args.sdc)} files with {args.clock} at {args.period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
