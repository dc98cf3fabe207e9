#!/usr/bin/env python3
import math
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

# BUDGETS AT ANOTHER PERIOD
# The table above holds at 7.1428 ns. For another clk period each budget is worked
# out again from the paths that bind it (specification, Clock tree and insertion
# delay): the setup room S = share x T + fixed at the slow corner, the hold room h
# at the fast corner, and L_fast <= (S + 2.49 h) / 0.469 with L_slow = 2.2 L_fast,
# both rounded down to 0.1 ns as the table is.
BINDING_PATHS = {
    "top's own registers, latest": [(0.35, -0.21 - 0.529, 0.095), (0.6, -0.21 - 0.529, 0.095),
                                    (0.6, -0.21 - 1.006, 0.301)],
    "partitions' clk pins, latest": [(0.6, -0.364 - 1.2, 0.149), (0.6, -1.2 - 0.314, 0.083)],
    "partition's own tree, pin to register": [(0.4, -0.21 - 0.639, 0.095)],
}
HOLD_CELL_COST = 2.49
CORNER_RATIO = 2.2


def round_down(value):
    return math.floor(value * 10.0 + 1e-6) / 10.0


def limits_at(period):
    limits = {}
    for label, paths in BINDING_PATHS.items():
        fast = min((share * period + fixed + HOLD_CELL_COST * hold) / (0.1 * CORNER_RATIO + 0.1 * HOLD_CELL_COST)
                   for share, fixed, hold in paths)
        limits[label] = (round_down(CORNER_RATIO * fast), round_down(fast))
    return limits


# FE_BSEL BRANCH AGAINST THE TOP'S MEAN (ns)
WINDOW = 0.50
HOLD_ROOM = 0.301
PERIOD_LINE = re.compile(r"^FLAT (\w+) func clk_period (\S+)$")


def read_groups(path, corner, period=None):
    groups = {}
    periods = []
    with open(path) as handle:
        for text in handle:
            match = PERIOD_LINE.match(text.strip())
            if match and match.group(1) == corner:
                periods.append(match.group(2))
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

    # A session timed at another period than the one judged would measure the wrong trees' budgets.
    if period is not None:
        if len(periods) != 1:
            raise ValueError(f"{path}: {len(periods)} func clk_period lines, one expected")
        try:
            timed = float(periods[0])
        except ValueError:
            raise ValueError(f"{path}: unparsed clk_period {periods[0]}")
        if abs(timed - period) > 1e-4:
            raise ValueError(f"{path}: timed at clk_period {periods[0]} ns, {period:g} ns expected")
    return groups


def check_corner(corner, groups, limits):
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
    for label, pair in limits.items():
        value, where = measured[label]
        verdict(label, value, pair[index], where)

    print(f"{corner} corner, spread of the register arrivals (no limit):")
    print(f"    {'top own registers':44s} {groups['top_tree']['spread']:7.3f} ns")
    for name in PARTITIONS:
        print(f"    {name + ' registers':44s} {groups[name + '/registers']['spread']:7.3f} ns")
    print(f"    {'across the hierarchy':44s} {groups['main_tree']['spread']:7.3f} ns")
    return failures


def main():
    arguments = sys.argv[1:]
    period = None
    if arguments[:1] == ["--period"] and len(arguments) == 4:
        try:
            period = float(arguments[1])
        except ValueError:
            period = -1.0
        if not period > 0.0:
            print(f"CLOCK-BUDGET FAIL period {arguments[1]} is not a positive number of ns")
            return 1
        arguments = arguments[2:]
    if len(arguments) != 2:
        print("usage: clock_budget.py [--period NS] SLOW_LOG FAST_LOG")
        return 2

    limits = LIMITS
    if period is not None:
        limits = limits_at(period)
        print(f"budgets at clk {period:g} ns, slow and fast corner:")
        for label, (slow, fast) in limits.items():
            print(f"    {label:44s} {slow:5.1f} ns  {fast:5.1f} ns")
    failures = []
    try:
        for corner, path in zip(CORNERS, arguments):
            failures += check_corner(corner, read_groups(path, corner, period), limits)
    except (OSError, ValueError) as error:
        print(f"CLOCK-BUDGET FAIL {error}")
        return 1

    at = "" if period is None else f" of clk at {period:g} ns"
    if failures:
        print("CLOCK-BUDGET FAIL " + "; ".join(failures))
        return 1
    print(f"CLOCK-BUDGET PASS every tree within its budgets{at} at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
