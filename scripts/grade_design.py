#!/usr/bin/env python3
"""Design files of a speed grade.

    grade_design.py --period NS BASE OUT   writes OUT: BASE with clk's period and target set to NS
    grade_design.py --check BASE OUT       fails unless OUT differs from BASE in clk's period and target alone

BASE is a release's design file for sign-off (the locked design file with its paths
pointed into the release's sources). The grade changes nothing else: the check walks
both files whole and names every other difference.
"""
import argparse
import json
import sys


def clk_entry(design, path):
    entries = [entry for entry in design.get("clocks", []) if entry.get("port") == "clk"]
    if len(entries) != 1:
        raise SystemExit(f"GRADE-DESIGN FAIL {path}: {len(entries)} clock entries for clk, expected 1")
    return entries[0]


def differences(left, right, where="$"):
    """Every path at which two JSON values differ."""
    if type(left) is not type(right):
        return [where]
    if isinstance(left, dict):
        found = []
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                found.append(f"{where}.{key}")
            else:
                found.extend(differences(left[key], right[key], f"{where}.{key}"))
        return found
    if isinstance(left, list):
        if len(left) != len(right):
            return [where]
        found = []
        for index, (a, b) in enumerate(zip(left, right)):
            found.extend(differences(a, b, f"{where}[{index}]"))
        return found
    return [] if left == right else [where]


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--period", type=float)
    group.add_argument("--check", action="store_true")
    parser.add_argument("base")
    parser.add_argument("out")
    args = parser.parse_args()

    base = json.load(open(args.base))
    clk_entry(base, args.base)
    if args.period is not None:
        graded = json.loads(json.dumps(base))
        entry = clk_entry(graded, args.base)
        entry["period_ns"] = args.period
        entry["target_ns"] = args.period
        with open(args.out, "w") as handle:
            json.dump(graded, handle, indent=2)
            handle.write("\n")
        print(f"GRADE-DESIGN wrote {args.out}: clk {args.period} ns")
        return 0

    graded = json.load(open(args.out))
    index = next(i for i, entry in enumerate(base["clocks"]) if entry.get("port") == "clk")
    allowed = {f"$.clocks[{index}].period_ns", f"$.clocks[{index}].target_ns"}
    found = differences(base, graded)
    others = [path for path in found if path not in allowed]
    if others:
        for path in others:
            print(f"GRADE-DESIGN FAIL {args.out} differs from {args.base} at {path}")
        return 1
    entry = clk_entry(graded, args.out)
    if entry["period_ns"] != entry["target_ns"]:
        print(f"GRADE-DESIGN FAIL {args.out}: clk period {entry['period_ns']} and target {entry['target_ns']} differ")
        return 1
    print(f"GRADE-DESIGN PASS {args.out} equals {args.base} but for clk at {entry['period_ns']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
