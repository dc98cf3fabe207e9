#!/usr/bin/env python3
"""Show that the hand-off SDC check fails on a sourcing SDC, a longer budget, a missing log, an unparsed line and a missing group."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BUDGET = re.compile(r"(set_input_delay .*-max \[expr \{)([^}]*)(\}\])")


def longer_budget(source, target, extra):
    """Copy an SDC with the first input budget made longer by extra ns."""
    with open(source) as handle:
        text = handle.read()
    text, count = BUDGET.subn(lambda match: f"{match.group(1)}({match.group(2)}) + {extra}{match.group(3)}", text, 1)
    if not count:
        raise ValueError(f"{source} has no set_input_delay -max [expr {{...}}]")
    with open(target, "w") as handle:
        handle.write(text)


def garble(source, target):
    """Copy a session log with a port line that the check cannot read."""
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(text.replace("PORTS done", "PORT in_valid input 1.0\nPORTS done", 1))


def run(label, arguments, expect):
    """Run the check and test its exit status and that its output holds the expected words."""
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_handoff_sdc.py"), *arguments],
                            capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr
    summary = [line for line in output.splitlines() if line.startswith("HANDOFF-SDC ")]
    wanted = 0 if expect is None else 1
    found = expect is None or re.search(expect, output, re.M) is not None
    good = result.returncode == wanted and found and len(summary) == 1
    print(f"{'ok' if good else 'WRONG':5} {label}: exit {result.returncode}, {summary[0] if summary else 'no summary'}")
    if expect is not None:
        lines = [line.strip() for line in output.splitlines() if re.search(expect, line)]
        print(f"      {lines[0] if lines else 'expected ' + expect + ' not found'}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="SPEF of the corner")
    parser.add_argument("--sdc", required=True, help="handed-off SDC of the corner and mode")
    parser.add_argument("--sourcing", required=True, help="the mode's own SDC, which sources the helper")
    parser.add_argument("--own", required=True, help="log of the sign-off session of the corner and mode")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--groups", required=True, help="PREFIX,... port groups of the mode")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--tolerance", default="0.001")
    parser.add_argument("--extra", default="0.002", help="ns added to the input budget")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    key = f"{args.mode}:{args.corner}"

    def arguments(case, sdc=args.sdc, own=args.own, groups=args.groups):
        return ["--level", args.level, "--netlist", args.netlist, "--out", os.path.join(args.out, case),
                "--timer", args.timer, "--tolerance", args.tolerance, "--spef", f"{args.corner}={args.spef}",
                "--sdc", f"{key}={sdc}", "--own", f"{key}={own}", "--groups", f"{args.mode}={groups}"]

    longer = os.path.join(args.out, f"longer_{os.path.basename(args.sdc)}")
    longer_budget(args.sdc, longer, args.extra)
    garbled = os.path.join(args.out, "garbled_own.log")
    garble(args.own, garbled)

    results = [
        run("as handed off", arguments("baseline"), None),
        run("the own SDC, which sources the helper", arguments("sourcing", sdc=args.sourcing),
            r"^  .*: source: source \S*sdc\.tcl$"),
        run(f"input budget {args.extra} ns longer", arguments("longer", sdc=longer),
            r"setup worst slack differs by -\d+\.\d+ ps"),
        run("no session log", arguments("missing", own=os.path.join(args.out, "absent.log")),
            r"missing file .*absent\.log"),
        run("a line the session did not write", arguments("garbled", own=garbled),
            r"unparsed line: PORT in_valid input 1\.0$"),
        run("a port group the block lacks", arguments("group", groups=args.groups + ",absent"),
            r"no timed port in group absent"),
    ]
    wrong = results.count(False)
    print(f"SDC-TEST {args.level} {'FAIL ' + str(wrong) + ' cases wrong' if wrong else 'PASS'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
