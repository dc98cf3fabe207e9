#!/usr/bin/env python3
"""Power of one sign-off run by unit and by kind of cell, as reStructuredText tables.

The output is committed as a generated file and names this script."""
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist, pin_directions  # noqa: E402

KINDS = ("registers", "clock gates", "clock tree", "logic", "repeaters", "SRAMs", "blocks")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|sdf|dfrbp|sdfbbp)")
REPEATER = re.compile(r"^(rebuffer|fanout|split|hold|sram_hold|input|output|load_slew|pin_buffer|max_length|wire)\d*")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def unit_of(name):
    """The unit that a register, SRAM or gate name places the cell in."""
    name = name.replace("\\", "")
    parts = name.split(".")
    if len(parts) == 1:
        return "boundary"
    head = parts[0]
    head = re.sub(r"\[\d+\]$", "", head)
    if head == "g_lane":
        return "segment lanes"
    if head.startswith("g_"):
        head = re.sub(r"\[\d+\]$", "", parts[1]) if len(parts) > 2 else head
    return head


def kind_of(name, master, clock_nets, outputs):
    if master.startswith("RM_"):
        return "SRAMs"
    if master == "subarray_corr":
        return "blocks"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if any(net in clock_nets for net in outputs):
        return "clock tree"
    if REPEATER.match(name.split(".")[-1].lstrip("\\")) or re.match(r"^sg13g2_(buf|inv|dlygate)", master):
        return "repeaters"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run-name", required=True)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report["figures"]
    table = list(csv.DictReader(open(os.path.join(args.run, "power", "instances.tsv")), delimiter="\t"))
    if not table:
        sys.exit("POWER-BY-UNIT FAIL empty instance table")
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    directions, _ = pin_directions()
    netlist = Netlist(args.netlist, directions)

    # Clock nets: every net reached from a clock port through buffers, inverters and gates.
    clock_nets = set()
    frontier = [net for net in ("clk", "rp_clk", "tp_tck") if net in netlist.sinks]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for cell, pin in netlist.sinks.get(net, []):
            master, pins = netlist.cells[cell]
            if re.match(r"^sg13g2_(buf|inv|slgcp|lgcp)", master):
                for out_pin, out_net in pins.items():
                    if directions.get(master, {}).get(out_pin) == "output":
                        frontier.append(out_net)

    def outputs(cell):
        master, pins = netlist.cells[cell]
        return [net for pin, net in pins.items() if directions.get(master, {}).get(pin) == "output"]

    # Every cell that is no register, SRAM, gate or tree buffer counts to the units
    # of the sequential cells that its outputs reach.
    memo = {}

    def reached_units(cell, depth=0):
        if cell in memo:
            return memo[cell]
        memo[cell] = collections.Counter()
        found = collections.Counter()
        for net in outputs(cell):
            for sink, _ in netlist.sinks.get(net, []):
                master = netlist.cells[sink][0]
                if master.startswith("RM_") or master == "subarray_corr" or REGISTER.match(master) \
                        or master.startswith("sg13g2_slgcp"):
                    found[unit_of(sink)] += 1
                elif depth < 60:
                    found.update(reached_units(sink, depth + 1))
            if net in netlist.sinks and not netlist.sinks[net]:
                found["boundary"] += 1
        if not found:
            found["boundary"] += 1
        memo[cell] = found
        return found

    sys.setrecursionlimit(20000)
    power = collections.defaultdict(float)
    count = collections.Counter()
    unmatched = 0
    for row in table:
        name = row["instance"]
        cell = name if name in netlist.cells else "\\" + name + " "
        cell = cell if cell in netlist.cells else "\\" + name
        if cell not in netlist.cells:
            if row["cell"].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                kind, unit = "logic", "fill and diodes"
            else:
                unmatched += 1
                continue
        else:
            master = netlist.cells[cell][0]
            kind = kind_of(name, master, clock_nets, outputs(cell))
            if kind in ("registers", "SRAMs", "clock gates", "blocks"):
                unit = unit_of(name) if kind != "blocks" else "partitions"
            elif kind == "clock tree":
                unit = "clock tree"
            else:
                reached = reached_units(cell)
                unit = reached.most_common(1)[0][0]
        value = float(row["total_w"]) * 1e3
        power[(unit, kind)] += value
        count[(unit, kind)] += 1
    if unmatched > len(table) // 100:
        sys.exit(f"POWER-BY-UNIT FAIL {unmatched} of {len(table)} instances not found in the netlist")

    # Hardened blocks carry their own run's power, which the instance table leaves out.
    sram_power = sum(v for (_, k), v in power.items() if k == "SRAMs")
    if count[("partitions", "blocks")]:
        power[("partitions", "blocks")] = figures["macro_power_mw"] - sram_power

    units = sorted({unit for unit, _ in power}, key=lambda unit: -sum(v for (u, _), v in power.items() if u == unit))
    kinds = [kind for kind in KINDS if any(k == kind for _, k in power)]
    total = sum(power.values())
    width = max(len(unit) for unit in units + ["total"]) + 2

    print(args.title)
    print("~" * len(args.title))
    print()
    print(f"Run {args.run_name}: {figures['power_mw']:.2f} mW in all, over {len(table) - unmatched} cells "
          f"(mW in the table).")
    print()
    columns = [max(len(kind), 8) + 2 for kind in kinds]
    rule = "=" * width + "  " + "  ".join("=" * c for c in columns) + "  " + "=" * 8
    print(rule)
    print(f"{'unit':{width}s}  " + "  ".join(f"{kind:{c}s}" for kind, c in zip(kinds, columns)) + "  total")
    print(rule)
    for unit in units + ["total"]:
        cells = []
        for kind, c in zip(kinds, columns):
            if unit == "total":
                value = sum(v for (u, k), v in power.items() if k == kind)
            else:
                value = power.get((unit, kind), 0.0)
            cells.append(f"{value:{c}.2f}" if value else " " * (c - 1) + "-")
        row_total = total if unit == "total" else sum(v for (u, _), v in power.items() if u == unit)
        print(f"{unit:{width}s}  " + "  ".join(cells) + f"  {row_total:8.2f}")
    print(rule)
    print()
    print(f"Figures of the run (mW): clock {figures['clock_power_mw']:.2f}, sequential "
          f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
          f"macro {figures['macro_power_mw']:.2f}; internal {figures['internal_power_mw']:.2f}, switching "
          f"{figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f}.")
    print()

    # Registers whose clock runs on every edge, and how often their data changes.
    free = collections.Counter()
    free_power = collections.defaultdict(float)
    for row in table:
        name = row["instance"]
        if not REGISTER.match(row["cell"]):
            continue
        clock = activity.get(name + ".CLK", 0.0)
        data = activity.get(name + ".Q", 0.0)
        key = "clk, free" if clock > 0.9 * activity.get("clk", 1.0) else "gated or slow"
        band = "rarely" if data < 1e6 else ("at sample rate" if data < 3e7 else "every cycle")
        free[(key, band)] += 1
        free_power[(key, band)] += float(row["total_w"]) * 1e3
    print("Registers by clock and by how often their output changes:")
    print()
    rule = "=" * 15 + "  " + "=" * 16 + "  " + "=" * 9 + "  " + "=" * 8
    print(rule)
    print(f"{'clock':15s}  {'output changes':16s}  {'registers':9s}  mW")
    print(rule)
    for key in ("clk, free", "gated or slow"):
        for band in ("rarely", "at sample rate", "every cycle"):
            if free[(key, band)]:
                print(f"{key:15s}  {band:16s}  {free[(key, band)]:9d}  {free_power[(key, band)]:8.2f}")
    print(rule)
    print()


if __name__ == "__main__":
    main()
