#!/usr/bin/env python3
import re
import sys

# INSERTION BUDGETS (ns, slow and fast corner)
BUDGETS = {
    "early branch to the fe_bsel launch flops": (1.3, 0.6),
    "main tree to top registers": (2.0, 0.9),
    "main tree to the partitions' clk pins": (1.0, 0.45),
    "partition's own tree, pin to register": (1.0, 0.45),
}
CORNERS = ("slow", "fast")
PARTITIONS = [f"u_subarray{k}" for k in range(4)]
LINE = re.compile(r"^CLOCK (\w+) (\S+) pins (\d+) early (-?[\d.]+) late (-?[\d.]+) middle (-?[\d.]+) spread (-?[\d.]+)$")


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for text in handle:
            if not text.startswith("CLOCK "):
                continue
            match = LINE.match(text.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line: {text.strip()}")
            corner, name, pins, early, late, middle, spread = match.groups()
            groups[name] = {"corner": corner, "pins": int(pins), "early": float(early), "late": float(late),
                            "middle": float(middle), "spread": float(spread)}
    return groups


def main():
    if len(sys.argv) != 3:
        print("usage: clock_budget.py SLOW_LOG FAST_LOG")
        return 2
    failures = []
    try:
        for index, (corner, path) in enumerate(zip(CORNERS, sys.argv[1:])):
            groups = read_groups(path)
            needed = ["early_branch", "top_tree", "main_tree"] + \
                [f"{name}/{part}" for name in PARTITIONS for part in ("clk", "registers")]
            missing = [name for name in needed if name not in groups]
            if missing:
                raise ValueError(f"{path}: no clock figures for {', '.join(missing)}")
            if any(group["corner"] != corner for group in groups.values()):
                raise ValueError(f"{path}: figures of another corner than {corner}")

            measured = {
                "early branch to the fe_bsel launch flops": (groups["early_branch"]["middle"], "the 3 flops"),
                "main tree to top registers": (groups["top_tree"]["middle"], f"{groups['top_tree']['pins']} flops"),
            }
            pin = max(PARTITIONS, key=lambda name: groups[f"{name}/clk"]["middle"])
            measured["main tree to the partitions' clk pins"] = (groups[f"{pin}/clk"]["middle"], pin)
            own = {name: groups[f"{name}/registers"]["middle"] - groups[f"{name}/clk"]["middle"] for name in PARTITIONS}
            worst = max(own, key=own.get)
            measured["partition's own tree, pin to register"] = (own[worst], worst)

            print(f"{corner} corner, insertion delay (latest register arrival of the rising clk edge, midway between the derates):")
            for branch, budgets in BUDGETS.items():
                value, where = measured[branch]
                verdict = "ok" if value <= budgets[index] else "OVER"
                print(f"    {branch:42s} {value:6.3f} ns  budget {budgets[index]:5.2f} ns  {verdict}  ({where})")
                if value > budgets[index]:
                    failures.append(f"{corner} {branch} {value:.3f} ns over {budgets[index]} ns")

            print(f"{corner} corner, skew (spread of the register arrivals; no limit is set for it):")
            print(f"    top's own registers                       {groups['top_tree']['spread']:6.3f} ns")
            for name in PARTITIONS:
                print(f"    {name + ' registers':42s} {groups[name + '/registers']['spread']:6.3f} ns")
            print(f"    across the hierarchy (main tree)          {groups['main_tree']['spread']:6.3f} ns")
    except (OSError, ValueError) as error:
        print(f"CLOCK-BUDGET FAIL {error}")
        return 1

    if failures:
        print("CLOCK-BUDGET FAIL " + "; ".join(failures))
        return 1
    print("CLOCK-BUDGET PASS every insertion delay within its budget at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
