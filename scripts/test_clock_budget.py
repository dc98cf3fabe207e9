#!/usr/bin/env python3
import copy
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_budget.py")
PARTITIONS = [f"u_subarray{k}" for k in range(4)]

# TREES WITHIN THE BUDGETS
# pins, early, late, middle, spread
GOOD = {
    "slow": {
        "early_branch": (3, 1.50, 1.66, 1.58, 0.02),
        "top_tree": (4513, 1.66, 2.31, 2.20, 0.44),
        "top_reference": (1, 1.90, 2.10, 2.00, 0.0),
        **{f"{name}/clk": (1, 0.99, 1.10, 1.05, 0.0) for name in PARTITIONS},
        **{f"{name}/registers": (6120, 1.80, 2.25, 2.14, 0.23) for name in PARTITIONS},
        "main_tree": (29000, 1.66, 2.31, 2.20, 0.52),
    },
    "fast": {
        "early_branch": (3, 0.85, 0.95, 0.90, 0.01),
        "top_tree": (4513, 0.90, 1.23, 1.17, 0.22),
        "top_reference": (1, 0.95, 1.05, 1.00, 0.0),
        **{f"{name}/clk": (1, 0.52, 0.58, 0.55, 0.0) for name in PARTITIONS},
        **{f"{name}/registers": (6120, 0.95, 1.16, 1.10, 0.12) for name in PARTITIONS},
        "main_tree": (29000, 0.85, 1.23, 1.17, 0.27),
    },
}


def write_log(path, corner, groups, extra=(), period="7.1428"):
    with open(path, "w") as handle:
        if period is not None:
            handle.write(f"FLAT {corner} func clk_period {period}\n")
        for name, (pins, early, late, middle, spread) in groups.items():
            handle.write(f"CLOCK {corner} {name} pins {pins} early {early:.4f} late {late:.4f} "
                         f"middle {middle:.4f} spread {spread:.4f}\n")
        for line in extra:
            handle.write(line + "\n")


def change(corner, name, **fields):
    def apply(trees):
        order = ("pins", "early", "late", "middle", "spread")
        values = dict(zip(order, trees[corner][name]))
        values.update(fields)
        trees[corner][name] = tuple(values[key] for key in order)
    return apply


def drop(corner, name):
    def apply(trees):
        del trees[corner][name]
    return apply


class Period:
    """The check judged at a given clk period, on logs that state the period timed (None for no line)."""

    def __init__(self, judged, timed):
        self.judged = judged
        self.timed = timed


# CASES
# Each bad tree breaks one budget and must fail for that reason.
CASES = [
    ("within every budget", [], {}, "PASS", "CLOCK-BUDGET PASS"),
    ("branch 0.55 ns ahead at slow", [change("slow", "early_branch", middle=1.47, spread=0.02)], {},
     "FAIL", "slow lead of the earliest flop"),
    ("branch 0.6 ns behind at fast", [change("fast", "early_branch", early=1.52, late=1.68, middle=1.60)], {},
     "FAIL", "fast lag of the latest flop"),
    ("branch too early for the fe_bsel hold", [change("fast", "early_branch", early=0.72, late=0.82, middle=0.77)], {},
     "FAIL", "fast late mean less early branch"),
    ("top registers over at slow", [change("slow", "top_tree", late=9.80, middle=9.40)], {},
     "FAIL", "slow top's own registers, latest"),
    ("partition clk pin over at fast", [change("fast", "u_subarray3/clk", late=6.70, middle=6.40),
                                        change("fast", "u_subarray3/registers", late=11.60, middle=11.00)], {},
     "FAIL", "fast partitions' clk pins, latest"),
    ("partition own tree over at slow", [change("slow", "u_subarray1/registers", late=12.90, middle=11.60)], {},
     "FAIL", "slow partition's own tree, pin to register"),
    ("unparsed clock line", [], {"slow": ["CLOCK slow u_subarray0/clk pins 1 early n/a late 1.1 middle 1.05 spread 0"]},
     "FAIL", "unparsed line"),
    ("missing group", [drop("fast", "u_subarray2/clk")], {}, "FAIL", "no clock figures for u_subarray2/clk"),
    ("reference of two registers", [change("slow", "top_reference", pins=2)], {}, "FAIL", "not one register"),
    ("group given twice", [], {"fast": ["CLOCK fast top_tree pins 4513 early 0.9 late 1.2 middle 1.1 spread 0.2"]},
     "FAIL", "two lines for top_tree"),
    ("logs of the wrong corner", ["swap"], {}, "FAIL", "figures of the fast corner where slow was expected"),
    ("missing log", ["missing"], {}, "FAIL", "No such file"),

    # At the 6.25 ns grade the budgets shrink to 7.9, 11.4 and 8.8 ns at the slow corner and
    # 3.5, 5.2 and 4.0 ns at the fast one. Each tree below is within the 7.1428 ns table.
    ("within every budget at 6.25 ns", [Period(6.25, "6.250000")], {}, "PASS", "of clk at 6.25 ns"),
    ("top registers over at slow, 6.25 ns", [Period(6.25, "6.25"), change("slow", "top_tree", late=8.30, middle=8.00)],
     {}, "FAIL", "slow top's own registers, latest 8.000 ns over 7.900 ns"),
    ("top registers at slow, 7.1428 ns", [change("slow", "top_tree", late=8.30, middle=8.00)], {}, "PASS",
     "CLOCK-BUDGET PASS"),
    ("partition clk pin over at fast, 6.25 ns", [Period(6.25, "6.25"), change("fast", "u_subarray0/clk", late=5.60, middle=5.40),
                                                 change("fast", "u_subarray0/registers", late=6.60, middle=6.40)], {},
     "FAIL", "fast partitions' clk pins, latest 5.400 ns over 5.200 ns"),
    ("partition own tree over at slow, 6.25 ns", [Period(6.25, "6.25"),
                                                  change("slow", "u_subarray2/registers", late=10.30, middle=10.00)], {},
     "FAIL", "slow partition's own tree, pin to register 8.950 ns over 8.800 ns"),
    ("logs timed at 7.1428 ns judged at 6.25 ns", [Period(6.25, "7.142800")], {}, "FAIL",
     "timed at clk_period 7.142800 ns, 6.25 ns expected"),
    ("logs without a period judged at 6.25 ns", [Period(6.25, None)], {}, "FAIL", "0 func clk_period lines"),
    ("period that is no number", [Period("fast", "6.25")], {}, "FAIL", "is not a positive number"),
]


def run_case(folder, edits, extra):
    trees = copy.deepcopy(GOOD)
    paths = {corner: os.path.join(folder, f"{corner}.log") for corner in trees}
    period = next((edit for edit in edits if isinstance(edit, Period)), None)
    for edit in edits:
        if callable(edit):
            edit(trees)
    for corner, groups in trees.items():
        write_log(paths[corner], corner, groups, extra.get(corner, ()), period.timed if period else "7.1428")
    arguments = [paths["slow"], paths["fast"]]
    if period:
        arguments = ["--period", str(period.judged)] + arguments
    if "swap" in edits:
        arguments.reverse()
    if "missing" in edits:
        os.remove(paths["fast"])
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    misses = []

    # The budgets worked out at 7.1428 ns must be the specification's table.
    sys.path.insert(0, os.path.dirname(SCRIPT))
    import clock_budget
    derived = clock_budget.limits_at(7.1428)
    good = derived == clock_budget.LIMITS
    print(f"{'ok  ' if good else 'MISS'}  budgets derived at 7.1428 ns: "
          + ", ".join(f"{slow}/{fast}" for slow, fast in derived.values()))
    if not good:
        misses.append("budgets derived at 7.1428 ns")

    for name, edits, extra, expected, reason in CASES:
        with tempfile.TemporaryDirectory() as folder:
            status, output = run_case(folder, edits, extra)
        verdict_line = next((line for line in output.splitlines() if line.startswith("CLOCK-BUDGET ")), "")
        wanted_status = 0 if expected == "PASS" else 1
        good = status == wanted_status and verdict_line.startswith(f"CLOCK-BUDGET {expected}") and reason in verdict_line
        print(f"{'ok  ' if good else 'MISS'}  {name}: exit {status}, {verdict_line or 'no verdict line'}")
        if not good:
            misses.append(name)
    if misses:
        print(f"TEST-CLOCK-BUDGET FAIL {len(misses)} of {len(CASES) + 1} cases: {', '.join(misses)}")
        return 1
    print(f"TEST-CLOCK-BUDGET PASS {len(CASES) + 1} cases, the good trees pass and every bad one fails for its reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
