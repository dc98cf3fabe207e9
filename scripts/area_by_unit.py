#!/usr/bin/env python3
"""Cell area of one netlist by unit and by kind of cell, as reStructuredText tables.

Areas are the cells' outlines from the kit's LEF files. Registers, clock gates and
SRAMs count to the unit that their instance name places them in, clock-tree cells to
the clock tree, and every other cell to the units of the sequential cells that its
outputs reach (tie cells to those of the pins that they hold). Fill and decap cells
are left out, as the utilization measure leaves them out. The output is committed as
a generated file and names this script."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist, pin_directions  # noqa: E402
from power_by_unit import REGISTER, unit_of  # noqa: E402

KINDS = ("scan flops", "flops", "clock gates", "clock tree", "logic", "repeaters", "hold and delay",
         "tie", "antenna", "SRAMs", "blocks")
STD_LEF = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap)")
# Repair buffers as the flow's steps name them; hold buffers are counted apart.
REPAIR = re.compile(r"^(rebuffer|fanout|split|input|output|load_slew|pin_buffer|max_length|wire|max_cap|"
                    r"max_slew|place|repair|gate|drive)\d*")
HOLD = re.compile(r"^(hold|sram_hold)\d*")


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def kind_of(name, master, clock_nets, outputs):
    leaf = name.split(".")[-1].lstrip("\\")
    if master.startswith("RM_"):
        return "SRAMs"
    if master == "subarray_corr":
        return "blocks"
    if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gates"
    if master.startswith(("sg13g2_sdf",)):
        return "scan flops"
    if REGISTER.match(master):
        return "flops"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if any(net in clock_nets for net in outputs):
        return "clock tree"
    if master.startswith("sg13g2_dlygate") or HOLD.match(leaf):
        return "hold and delay"
    if REPAIR.match(leaf) or re.match(r"^sg13g2_buf", master):
        return "repeaters"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist of the level")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a block's abstract")
    parser.add_argument("--core", type=float, default=0.0, help="core area in um2, for the utilization line")
    args = parser.parse_args()

    lefs = [STD_LEF] + sorted(os.path.join(SRAM_LEF, name) for name in os.listdir(SRAM_LEF)
                              if name.endswith(".lef")) + args.lef
    areas = read_areas(lefs)
    directions, _ = pin_directions()
    netlist = Netlist(args.netlist, directions)

    clock_nets = set()
    frontier = [net for net in ("clk", "rp_clk", "tp_tck") if net in netlist.sinks]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for cell, _ in netlist.sinks.get(net, []):
            master, pins = netlist.cells[cell]
            if re.match(r"^sg13g2_(buf|inv|slgcp|lgcp)", master):
                for out_pin, out_net in pins.items():
                    if directions.get(master, {}).get(out_pin) == "output":
                        frontier.append(out_net)

    def outputs(cell):
        master, pins = netlist.cells[cell]
        return [net for pin, net in pins.items() if directions.get(master, {}).get(pin) == "output"]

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
                        or master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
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
    area = collections.defaultdict(float)
    count = collections.Counter()
    missing = set()
    for cell, (master, _) in netlist.cells.items():
        if LEFT_OUT.match(master):
            continue
        if master not in areas:
            missing.add(master)
            continue
        name = cell.lstrip("\\").rstrip()
        kind = kind_of(name, master, clock_nets, outputs(cell))
        if kind in ("scan flops", "flops", "SRAMs", "clock gates"):
            unit = unit_of(name)
        elif kind == "blocks":
            unit = "partitions"
        elif kind == "clock tree":
            unit = "clock tree"
        else:
            unit = reached_units(cell).most_common(1)[0][0]
        area[(unit, kind)] += areas[master]
        count[(unit, kind)] += 1
    if missing:
        sys.exit(f"AREA-BY-UNIT FAIL no LEF outline for {', '.join(sorted(missing))}")

    units = sorted({unit for unit, _ in area}, key=lambda unit: -sum(v for (u, _), v in area.items() if u == unit))
    kinds = [kind for kind in KINDS if any(k == kind for _, k in area)]
    total = sum(area.values())
    cells = sum(count.values())
    width = max(len(unit) for unit in units + ["total"]) + 2

    print(args.title)
    print("~" * len(args.title))
    print()
    line = f"Run {args.run_name}: {total:,.0f} um2 over {cells:,} cells, fill and decap left out"
    standard = sum(v for (_, k), v in area.items() if k not in ("SRAMs", "blocks"))
    line += f"; standard cells {standard:,.0f} um2 in {sum(c for (_, k), c in count.items() if k not in ('SRAMs', 'blocks')):,}"
    if args.core:
        line += f"; {100.0 * total / args.core:.1f}% of a {args.core:,.0f} um2 core"
    print(line + " (um2 in the table).")
    print()
    columns = [max(len(kind), 8) + 2 for kind in kinds]
    rule = "=" * width + "  " + "  ".join("=" * c for c in columns) + "  " + "=" * 10
    print(rule)
    print(f"{'unit':{width}s}  " + "  ".join(f"{kind:{c}s}" for kind, c in zip(kinds, columns)) + "  total")
    print(rule)
    for unit in units + ["total"]:
        row = []
        for kind, c in zip(kinds, columns):
            if unit == "total":
                value = sum(v for (u, k), v in area.items() if k == kind)
            else:
                value = area.get((unit, kind), 0.0)
            row.append(f"{value:{c},.0f}" if value else " " * (c - 1) + "-")
        row_total = total if unit == "total" else sum(v for (u, _), v in area.items() if u == unit)
        print(f"{unit:{width}s}  " + "  ".join(row) + f"  {row_total:10,.0f}")
    print(rule)
    print()
    print("Cells by kind: " + ", ".join(f"{kind} {sum(c for (_, k), c in count.items() if k == kind):,}"
                                       for kind in kinds) + ".")
    print()


if __name__ == "__main__":
    main()
