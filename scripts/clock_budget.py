#!/usr/bin/env python3
import re
import sys

CORNERS = ("slow", "fast")
PARTITIONS = [f"u_subarray{k}" for k in range(4)]
LINE = re.compile(r"^CLOCK (\w+) (\S+) pins (\d+) early (-?[\d.]+) late (-?[\d.]+) middle (-?[\d.]+) spread (-?[\d.]+)$")

# INSERTION BUDGETS (ns, slow and fast corner)
LIMITS = {
    "top's own registers, latest": (9.3, 4.2),
    "partitions' clk pins, latest": (13.9, 6.3),
    "partition's own tree, pin to register": (10.5, 4.7),
}

# FE_BSEL BRANCH AGAINST THE TOP'S MEAN (ns)
WINDOW = 0.50
HOLD_ROOM = 0.301


def read_groups(path, corner):
    groups = {}
    with open(path) as handle:
        for text in handle:
            if not text.startswith("CLOCK "):
                continue
            match = LINE.match(text.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line: {text.strip()}")
            label, name, pins, early, late, middle, spread = match.groups()
            if label != corner:
                raise ValueError(f"{path}: figures of the {label} corner where {corner} was expected")
            if name in groups:
                raise ValueError(f"{path}: two lines for {name}")
            if int(pins) == 0:
                raise ValueError(f"{path}: no pins in {name}")
            groups[name] = {"pins": int(pins), "early": float(early), "late": float(late),
                            "middle": float(middle), "spread": float(spread)}

    needed = ["early_branch", "top_reference", "top_tree", "main_tree"] + \
        [f"{name}/{part}" for name in PARTITIONS for part in ("clk", "registers")]
    missing = [name for name in needed if name not in groups]
    if missing:
        raise ValueError(f"{path}: no clock figures for {', '.join(missing)}")
    if groups["top_reference"]["pins"] != 1:
        raise ValueError(f"{path}: top_reference has {groups['top_reference']['pins']} pins, not one register")
    return groups


def check_corner(corner, groups):
    index = CORNERS.index(corner)
    failures = []

    def verdict(label, value, limit, where):
        over = value > limit
        print(f"    {label:44s} {value:7.3f} ns  limit {limit:6.3f} ns  {'OVER' if over else 'ok'}  ({where})")
        if over:
            failures.append(f"{corner} {label} {value:.3f} ns over {limit:.3f} ns")

    branch = groups["early_branch"]
    mean = groups["top_reference"]
    latest = branch["middle"]
    earliest = branch["middle"] - branch["spread"]
    print(f"{corner} corner, fe_bsel flops against the top's mean ({mean['middle']:.3f} ns):")
    verdict("lead of the earliest flop", mean["middle"] - earliest, WINDOW, "sign-off window")
    verdict("lag of the latest flop", latest - mean["middle"], WINDOW, "sign-off window")
    if corner == "fast":
        verdict("late mean less early branch", mean["late"] - branch["early"], HOLD_ROOM, "fe_bsel hold")

    pin = max(PARTITIONS, key=lambda name: groups[f"{name}/clk"]["middle"])
    own = {name: groups[f"{name}/registers"]["middle"] - groups[f"{name}/clk"]["middle"] for name in PARTITIONS}
    worst = max(own, key=own.get)
    measured = {
        "top's own registers, latest": (groups["top_tree"]["middle"], f"{groups['top_tree']['pins']} flops"),
        "partitions' clk pins, latest": (groups[f"{pin}/clk"]["middle"], pin),
        "partition's own tree, pin to register": (own[worst], worst),
    }
    print(f"{corner} corner, insertion delay (latest register, midway between the derates):")
    for label, limits in LIMITS.items():
        value, where = measured[label]
        verdict(label, value, limits[index], where)

    print(f"{corner} corner, spread of the register arrivals (no limit):")
    print(f"    {'top own registers':44s} {groups['top_tree']['spread']:7.3f} ns")
    for name in PARTITIONS:
        print(f"    {name + ' registers':44s} {groups[name + '/registers']['spread']:7.3f} ns")
    print(f"    {'across the hierarchy':44s} {groups['main_tree']['spread']:7.3f} ns")
    return failures


def main():
    if len(sys.argv) != 3:
        print("usage: clock_budget.py SLOW_LOG FAST_LOG")
        return 2
    failures = []
    try:
        for corner, path in zip(CORNERS, sys.argv[1:]):
            failures += check_corner(corner, read_groups(path, corner))
    except (OSError, ValueError) as error:
        print(f"CLOCK-BUDGET FAIL {error}")
        return 1

    if failures:
        print("CLOCK-BUDGET FAIL " + "; ".join(failures))
        return 1
    print("CLOCK-BUDGET PASS every tree within its budgets at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
