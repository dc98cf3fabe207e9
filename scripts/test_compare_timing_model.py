#!/usr/bin/env python3
"""Show that the model comparison fails on a changed arc, a missing file, an unparsed line and a missing port group."""

import argparse
import os
import re
import stat
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def scale_arc(source, target, pin, factor):
    """Copy a Liberty model with the late cell_rise table of the pin's clock-to-output arc scaled."""
    with open(source) as handle:
        text = handle.read()
    head = text.find(f'pin("{pin}")')
    if head < 0:
        raise ValueError(f"{source} has no pin {pin}")
    end = group_end(text, head)
    position = head
    while True:
        position = text.find("timing()", position, end)
        if position < 0:
            raise ValueError(f"{pin} has no late rising_edge arc")
        close = group_end(text, position)
        group = text[position:close]
        if "timing_type : rising_edge" in group and "sdf_cond" not in group:
            break
        position = close
    table = group.index("cell_rise")
    values = group.index("values(", table)
    values_end = group.index(");", values)
    scaled = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) * factor:.5f}", group[values:values_end])
    group = group[:values] + scaled + group[values_end:]
    with open(target, "w") as handle:
        handle.write(text[:position] + group + text[close:])


def pin_group(text, pin, source):
    head = text.find(f'pin("{pin}")')
    if head < 0:
        raise ValueError(f"{source} has no pin {pin}")
    return head, group_end(text, head)


def shift_setup(source, target, pin, shift):
    """Copy a Liberty model with every value of the input's setup tables moved by shift."""
    with open(source) as handle:
        text = handle.read()
    head, end = pin_group(text, pin, source)
    group = text[head:end]
    changed = 0
    position = 0
    while True:
        position = group.find("timing()", position)
        if position < 0:
            break
        close = group_end(group, position)
        arc = group[position:close]
        if "timing_type : setup_rising" in arc:
            arc = re.sub(r"values\(([^;]*)\);",
                         lambda match: "values(" + re.sub(r"-?\d+(\.\d+)?",
                                                          lambda number: f"{float(number.group()) + shift:.5f}",
                                                          match.group(1)) + ");", arc)
            group = group[:position] + arc + group[close:]
            changed += 1
            close = position + len(arc)
        position = close
    if not changed:
        raise ValueError(f"{pin} has no setup arc")
    with open(target, "w") as handle:
        handle.write(text[:head] + group + text[end:])


def scale_capacitance(source, target, pin, factor):
    """Copy a Liberty model with the input's pin capacitance scaled."""
    with open(source) as handle:
        text = handle.read()
    head, end = pin_group(text, pin, source)
    group = text[head:end]
    nested = group.find("timing()")
    own = group[:nested if nested > 0 else len(group)]
    scaled, count = re.subn(r"((?:rise_|fall_)?capacitance(?:_range)?\s*[:(]\s*)([^;]*)",
                            lambda match: match.group(1) + re.sub(r"\d+\.\d+", lambda number: f"{float(number.group()) * factor:.6f}",
                                                                  match.group(2)), own)
    if not count:
        raise ValueError(f"{pin} states no capacitance")
    with open(target, "w") as handle:
        handle.write(text[:head] + scaled + group[len(own):] + text[end:])


def run(label, arguments, env, expect):
    """Run the comparison and check its exit status and that its output holds the expected words."""
    result = subprocess.run([sys.executable, os.path.join(HERE, "compare_timing_model.py"), *arguments],
                            env=env, capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr
    summary = [line for line in output.splitlines() if line.startswith("TIMING-MODEL ")]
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
    parser.add_argument("--model", required=True, help="Liberty model of the corner and mode")
    parser.add_argument("--sdc", required=True, help="constraints of the mode")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--groups", required=True, help="PREFIX,... port groups of the mode")
    parser.add_argument("--pin", required=True, help="output whose clock-to-output arc is scaled")
    parser.add_argument("--factor", type=float, default=1.05)
    parser.add_argument("--driven-pin", help="input whose setup tables and capacitance are changed, "
                                              "for constraints with driving cells")
    parser.add_argument("--shift", type=float, default=0.030, help="ns added to the input's setup tables")
    parser.add_argument("--capacitance", type=float, default=20.0, help="factor on the input's capacitance")
    parser.add_argument("--tolerance", default="0.020")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def arguments(case, model=args.model, groups=args.groups):
        return ["--level", args.level, "--netlist", args.netlist, "--out", os.path.join(args.out, case),
                "--corner", args.corner, "--tolerance", args.tolerance,
                "--spef", f"{args.corner}={args.spef}", "--sdc", f"{args.mode}={args.sdc}",
                "--model", f"{args.corner}:{args.mode}={model}", "--groups", f"{args.mode}={groups}"]

    # A wrapper round the layout tool that adds a line the comparison cannot read.
    garble = os.path.join(args.out, "garble.sh")
    with open(garble, "w") as handle:
        handle.write('#!/bin/sh\nenv "$@"\nstatus=$?\necho "PORT in_valid input 1.0"\nexit $status\n')
    os.chmod(garble, os.stat(garble).st_mode | stat.S_IXUSR)
    garbled = {**os.environ, "PNR_RUN": f"{garble} {os.environ.get('PNR_RUN', '')}"}

    scaled = os.path.join(args.out, f"scaled_{os.path.basename(args.model)}")
    scale_arc(args.model, scaled, args.pin, args.factor)
    pin_pattern = re.escape(args.pin)

    results = [
        run("as written", arguments("baseline"), os.environ, None),
        run(f"{args.pin} clock-to-output times {args.factor}", arguments("scaled", model=scaled), os.environ,
            rf"FAIL .*max out .*{pin_pattern} rise"),
        run("no model file", arguments("missing", model=os.path.join(args.out, "absent.lib")), os.environ,
            r"missing file .*absent\.lib"),
        run("a line the session did not write", arguments("garbled"), garbled, r"unparsed line: PORT in_valid input 1\.0$"),
        run("a port group the block lacks", arguments("group", groups=args.groups + ",absent"), os.environ,
            r"no timed port in group absent"),
    ]
    if args.driven_pin:
        driven = re.escape(args.driven_pin)
        later = os.path.join(args.out, f"setup_{os.path.basename(args.model)}")
        shift_setup(args.model, later, args.driven_pin, args.shift)
        loaded = os.path.join(args.out, f"load_{os.path.basename(args.model)}")
        scale_capacitance(args.model, loaded, args.driven_pin, args.capacitance)
        results += [
            run(f"{args.driven_pin} setup {args.shift * 1000:+.0f} ps", arguments("setup", model=later), os.environ,
                rf"^FAIL .* setup +[-+][\d.]+ ps  {driven} (rise|fall)$"),
            run(f"{args.driven_pin} capacitance times {args.capacitance:g}", arguments("load", model=loaded), os.environ,
                rf"^FAIL .* ps  {driven} (rise|fall)$"),
        ]
    wrong = results.count(False)
    print(f"COMPARE-TEST {args.level} {'FAIL ' + str(wrong) + ' cases wrong' if wrong else 'PASS'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
