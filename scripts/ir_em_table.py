#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
RAILS = ("VDD", "VSS")
DESIGNS = {"partition": "subarray_corr", "top": "compass_acq"}
COMBINED_LIMIT_PCT = 1.6      # specification, Power, IR-drop split
DENSITY_SCALE = 1.25
DENSITY_FRACTION = 0.70
WIDTH = 88
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CUT_WIDTH = {"Via1": 0.19, "Via2": 0.19, "Via3": 0.19, "Via4": 0.19, "TopVia1": 0.42, "TopVia2": 0.90}    # um

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
WHERE = r"\S+ \S+ at \(" + NUMBER + r", " + NUMBER + r"\) on \w+"
COMBINED_LINE = re.compile(rf"drop (VDD|VSS): top at the partition pins ({NUMBER}) mV \(({WHERE})\), "
                           rf"partition ({NUMBER}) mV \(({WHERE})\), combined ({NUMBER})% of ({NUMBER}) V, "
                           rf"limit ({NUMBER})%")
ALONE_LINE = re.compile(rf"drop (VDD|VSS): partition ({NUMBER}) mV \(({WHERE})\), ({NUMBER})% of ({NUMBER}) V, "
                        r"no top given")
DENSITY_HEAD = re.compile(r"density (partition|top) (VDD|VSS): (\d+) segments, left out (\d+) on macro pins "
                          r"and (\d+) in cells' Metal1 pins")
DENSITY_LINE = re.compile(rf"    (\S+) +({NUMBER})% of the limit at ({NUMBER})x \(({NUMBER}) of ({NUMBER}) "
                          r"(mA/um|mA a cut)\), worst (.+)")
VERDICT_LINE = re.compile(r"IR-EM (PASS|FAIL) (.+)")
ALONE_FAILURE = "the top was not given, so the combined drop and the top's current density are unchecked"


class TableError(Exception):
    pass


def need(found, what):
    if found is None:
        raise TableError(what)
    return found


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


# CHECK OUTPUT
def read_check(path, alone):
    """Drops, densities and verdict of scripts/ir_em.py, every line accounted for."""
    lines = read_text(path).splitlines()
    drops, densities, counts = {}, {}, {}
    verdict = None
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if verdict is not None:
            raise TableError(f"{where}: a line after the verdict: {line!r}")
        if match := COMBINED_LINE.fullmatch(line):
            if alone:
                raise TableError(f"{where}: a combined drop, but the table was asked for the partition alone")
            net = match[1]
            drops[net] = {"top_mv": float(match[2]), "top_where": match[3], "own_mv": float(match[4]),
                          "own_where": match[5], "combined_pct": float(match[6]), "supply": float(match[7])}
            if not math.isclose(float(match[8]), COMBINED_LIMIT_PCT):
                raise TableError(f"{where}: the check ran with a drop limit of {match[8]}%, not {COMBINED_LIMIT_PCT}%")
            current = None
        elif match := ALONE_LINE.fullmatch(line):
            if not alone:
                raise TableError(f"{where}: the check read the partition alone; give --partition-only or run it on both levels")
            drops[match[1]] = {"own_mv": float(match[2]), "own_where": match[3], "supply": float(match[5])}
            current = None
        elif match := DENSITY_HEAD.fullmatch(line):
            current = (match[1], match[2])
            if current in densities:
                raise TableError(f"{where}: {match[1]} {match[2]} appears twice")
            densities[current] = {}
            counts[current] = tuple(int(match[index]) for index in (3, 4, 5))
        elif match := DENSITY_LINE.fullmatch(line):
            if current is None:
                raise TableError(f"{where}: a layer line outside a density section")
            if match[1] not in LAYERS:
                raise TableError(f"{where}: unknown layer {match[1]}")
            if not math.isclose(float(match[3]), DENSITY_SCALE):
                raise TableError(f"{where}: density at {match[3]} times the power, not {DENSITY_SCALE}")
            densities[current][match[1]] = {"pct": float(match[2]), "density": float(match[4]),
                                            "limit": float(match[5]), "unit": match[6], "where": match[7]}
        elif match := VERDICT_LINE.fullmatch(line):
            verdict = (match[1], match[2])
        else:
            raise TableError(f"{where}: unparsed line: {line!r}")

    verdict = need(verdict, f"{path}: no IR-EM verdict line")
    if verdict[0] == "PASS" and f"{100 * DENSITY_FRACTION:.0f}% of DCCURRENTDENSITY at {DENSITY_SCALE}x" not in verdict[1]:
        raise TableError(f"{path}: the check passed against other limits: {verdict[1]}")
    if alone and ALONE_FAILURE not in verdict[1]:
        raise TableError(f"{path}: the verdict does not say that the top was left out: {verdict[1]}")
    levels = ["partition"] if alone else ["partition", "top"]
    for net in RAILS:
        need(drops.get(net), f"{path}: no drop line for {net}")
        for level in levels:
            if not need(densities.get((level, net)), f"{path}: no density section for {level} {net}"):
                raise TableError(f"{path}: the density section for {level} {net} has no layer")
    if set(key[0] for key in densities) - set(levels):
        raise TableError(f"{path}: density sections of a level that was not asked for")
    return {"drops": drops, "densities": densities, "counts": counts, "verdict": verdict}


# SIGN-OFF RUN
def config_power(path):
    """The [power] settings of a sign-off configuration and its includes."""
    settings = {}
    text = read_text(path)
    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise TableError(f"{path}: {error}")
    includes = config.get("include", [])
    for other in [includes] if isinstance(includes, str) else includes:
        settings |= config_power(other)
    return settings | config.get("power", {})


def item(report, check, name, pattern, path):
    checks = need(report.get("checks", {}).get(check), f"{path}: no check '{check}'")
    found = [entry for entry in checks.get("items", []) if entry.get("name") == name]
    entry = need(found[0] if len(found) == 1 else None, f"{path}: no single item {check}/{name}")
    match = need(re.fullmatch(pattern, entry.get("text", "")), f"{path}: {check}/{name} reads {entry.get('text')!r}")
    return match


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise TableError(f"{path}: no figure {name}")
    return float(value)


def read_bench(path):
    """The workload's own printout up to its pass line, and the cycles of each clock."""
    printed, clocks, passed = [], {}, False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not passed:
            if line.startswith("BENCH FAIL"):
                raise TableError(f"{path}:{number}: the workload failed: {line}")
            if line == "BENCH PASS":
                passed = True
            elif line.strip():
                printed.append(line)
            continue
        if match := re.fullmatch(rf"SIGNOFF clock (\S+) ({NUMBER}) (\d+)", line):
            clocks[match[1]] = (float(match[2]), int(match[3]))
        elif not (line == "" or line.startswith("- ") or re.fullmatch(r"SIGNOFF (netlist|place \S+|reset .+)", line)):
            raise TableError(f"{path}:{number}: unparsed line: {line!r}")
    if not passed:
        raise TableError(f"{path}: no BENCH PASS line")
    if not printed:
        raise TableError(f"{path}: the workload printed nothing before its pass line")
    return printed, clocks


def run_design(run, path="runs/runs.csv"):
    """The design and release that runs/runs.csv gives the run."""
    try:
        with open(path, newline="") as handle:
            found = [row["design"] for row in csv.DictReader(handle) if row.get("run") == run]
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    return need(found[0] if len(found) == 1 else None, f"{path}: no single row for the run {run}")


def release_name(design):
    """'subarray_corr 1.3' as release 1.3's subarray_corr, other designs as given."""
    match = re.fullmatch(r"(\S+) (\d+\.\d+(?:\.\d+)?)", design)
    return f"release {match[2]}'s {match[1]}" if match else design


def read_run(level, folder, run, config):
    folder = Path(folder)
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: {error}")
    # The top's run may be of its supply-tap ECO, which is the top that is handed off,
    # and a level of release 1.3 or 1.4 has its own configuration.
    if report.get("name") not in (DESIGNS[level], f"{DESIGNS[level]}_taps", f"{DESIGNS[level]}_lp",
                                  f"{DESIGNS[level]}_area"):
        raise TableError(f"{path}: a run of {report.get('name')}, not of the {level} {DESIGNS[level]}")
    found = {"run": run, "design": release_name(run_design(run)), "folder": folder.name,
             "verdict": need(report.get("verdict"), f"{path}: no verdict")}

    # POWER AND WORKLOAD
    found["power_mw"] = figure(report, "power_mw", path)
    found["workload_ns"] = figure(report, "workload_ns", path)
    match = item(report, "power", "total", rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)", path)
    found["workload"], found["mode"], found["corner"] = match[2], match[3], match[4]
    match = item(report, "power", "annotated", rf"({NUMBER}) % \(at least ({NUMBER})\), of (\d+) pins(?:; not: .*)?", path)
    found["annotated_pct"], found["pins"] = float(match[1]), int(match[3])
    match = item(report, "power", "period/clk", rf"the workload \S+ runs clk at ({NUMBER}) ns, and the mode \S+ "
                         rf"signs it off at ({NUMBER}) ns", path)
    found["period_ns"] = float(match[1])
    found["power_notes"] = report["checks"]["power"].get("notes", [])

    power_log = read_text(folder / "power" / "power.log")
    pins = need(re.search(r"^PINS (\d+)$", power_log, re.M), f"{folder}/power/power.log: no PINS line")
    left = [line for line in read_text(folder / "power" / "unannotated.txt").splitlines() if line.strip()]
    if int(pins[1]) != found["pins"]:
        raise TableError(f"{folder}/power/power.log counts {pins[1]} pins, the report {found['pins']}")
    if not math.isclose(100 * (1 - len(left) / found["pins"]), found["annotated_pct"], abs_tol=0.01):
        raise TableError(f"{folder}/power/unannotated.txt does not match the report's share of annotated pins")
    found["printed"], found["clocks"] = read_bench(folder / "activity" / "run.log")
    found["settings"] = {key: value for key, value in config_power(config).items() if key in ("workload", "from_ns", "to_ns", "mode", "corner")}

    # DROP PER RAIL
    found["drop"] = {}
    for net in RAILS:
        match = item(report, "ir", f"drop/{net}", rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) "
                             rf"\(({NUMBER}), ({NUMBER})\)", path)
        found["drop"][net] = {"pct": float(match[1]), "limit_pct": float(match[2]), "rounded_mv": float(match[3]),
                              "where": f"``{match[4]}`` at ({match[5]}, {match[6]})"}
        log = read_text(folder / "ir" / f"{net}.log")
        supply = need(re.search(rf"^Supply voltage\s*:\s*({NUMBER})\s*V\s*$", log, re.M), f"{folder}/ir/{net}.log: no supply voltage")
        total = need(re.search(rf"^Total power\s*:\s*({NUMBER})\s*W\s*$", log, re.M), f"{folder}/ir/{net}.log: no total power")
        if not math.isclose(1e3 * float(total[1]), found["power_mw"], rel_tol=0.01):
            raise TableError(f"{folder}/ir/{net}.log: the drop was solved at {float(total[1]) * 1e3:.4g} mW, "
                             f"not at the power check's {found['power_mw']:.4g} mW")
        if net == "VDD":
            found["supply"] = float(supply[1])

    # The item gives millivolts to three digits, so they come from the share.
    for net in RAILS:
        drop = found["drop"][net]
        drop["mv"] = 10 * drop["pct"] * found["supply"]
        if not math.isclose(drop["mv"], drop["rounded_mv"], rel_tol=0.006):
            raise TableError(f"{path}: drop/{net} gives {drop['rounded_mv']} mV, {drop['pct']}% of {found['supply']} V")
    found["ir_notes"] = report["checks"]["ir"].get("notes", [])
    return found


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def para(text):
    return textwrap.wrap(text, WIDTH, break_on_hyphens=False) + [""]


def bullets(items):
    return [line for item in items for line in textwrap.wrap(item, WIDTH, initial_indent="* ", subsequent_indent="  ",
                                                             break_on_hyphens=False)] + [""]


def literal(lines):
    return ["::", ""] + [f"    {line}" for line in lines] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def document(check, runs, alone):
    partition = runs["partition"]
    top = runs.get("top")
    levels = list(runs)
    names = " and ".join(f"{run['run']} ({run['design']})" for run in runs.values())
    title = "compass-acq peak-workload IR drop and current density"
    out = [".. Generated by scripts/ir_em_table.py from the sign-off runs and the combined IR and current-density "
           "check; do not edit.", "", "=" * len(title), title, "=" * len(title), ""]

    source = (f"the sign-off runs {names} and from the project's combined check (``scripts/ir_em.py``) on their"
              if top else f"the sign-off run {names} and from the project's combined check (``scripts/ir_em.py``) on its")
    split = (f"split {partition['drop']['VDD']['limit_pct']:g}% inside a partition and "
             f"{top['drop']['VDD']['limit_pct']:g}% across the top" if top else
             f"of which a partition may take {partition['drop']['VDD']['limit_pct']:g}%")
    out += para(f"These are the static drop and the current density of both supply rails at the peak workload's "
                f"power, from {source} ``ir/`` outputs. The limits are the specification's (Power, IR-drop split): "
                f"a combined drop of {COMBINED_LIMIT_PCT:g}% per rail at the workload's own power, {split}, and a "
                f"current density of at most {100 * DENSITY_FRACTION:.0f}% of the technology LEF's DCCURRENTDENSITY "
                f"at {DENSITY_SCALE} times that power on every strap and via, a via's limit being that of each cut.")
    if alone:
        out += para("The top's sign-off run has not been made on the layout that goes with this partition, so the "
                    "top's drop and current density, the combined drop and the block's headroom are missing here. "
                    "The check read the partition alone and ended with")
        out[-2] += "::"
        out += [f"    IR-EM {check['verdict'][0]} {check['verdict'][1]}", ""]

    # WORKLOAD
    out += heading("Workload", "=")
    out += para("The specification (Power, IR-drop split) takes the testbench's workload run as the peak workload. "
                "Sign-off simulates it on the routed netlist, computes the power at the typical corner from the "
                "simulated activity of every pin and the extracted parasitics, and solves the drop at that power.")
    rows = []
    for level, run in runs.items():
        settings = ", ".join(f"{key} = {value}" for key, value in sorted(run["settings"].items())) or "none"
        clk = run["clocks"].get("clk")
        length = f"{run['workload_ns'] / 1e3:.1f} us" + (f" ({clk[1]:,} cycles)" if clk else "")
        rows.append([DESIGNS[level], run["run"], run["workload"], f"{run['mode']}, {run['corner']}",
                     f"{run['period_ns']:g} ns", length, f"{run['annotated_pct']:.1f}% of {run['pins']:,}",
                     f"{run['power_mw']:.2f} mW", settings])
    out += table(["Level", "Run", "Bench run", "Mode, corner", "clk period", "Length", "Pins with activity",
                  "Power", "[power] settings"], rows)
    out += para("Without ``[power]`` settings sign-off takes the bench run named after the workload, whole, in the "
                "first mode and at the typical corner. The pins with activity are those whose toggle rate and duty "
                "come from the simulation, clock pins included. Each run printed this of its workload on the routed "
                "netlist:")
    for level, run in runs.items():
        out += [f"{DESIGNS[level]} ({run['run']})", ""] + literal(run["printed"])
    notes = [f"{DESIGNS[level]}: {note}" for level, run in runs.items() for note in run["power_notes"] + run["ir_notes"]]
    if notes:
        out += ["Sign-off's notes on these figures:", ""] + bullets(notes)

    # DROP
    out += heading("Static drop", "=")
    out += para(f"The drop is static, with the supplies held ideal at their sources, and linear in the current, so "
                f"the figures at {DENSITY_SCALE} times are those measured at the workload's power scaled by "
                f"{DENSITY_SCALE}. The combined drop is the top's worst drop at the partitions' own pins plus the "
                f"partition's own worst drop, as the specification adds them.")
    rows = []
    for level, run in runs.items():
        for net in RAILS:
            drop = run["drop"][net]
            rows.append([DESIGNS[level], net, f"{drop['mv']:.2f}", f"{drop['pct']:.3f}%",
                         f"{DENSITY_SCALE * drop['pct']:.3f}%", f"{drop['limit_pct']:g}%", run["run"]])
    if top:
        for net in RAILS:
            drop = check["drops"][net]
            rows.append(["combined at the partitions' cells", net, f"{drop['top_mv'] + drop['own_mv']:.2f}",
                         f"{drop['combined_pct']:.3f}%", f"{DENSITY_SCALE * drop['combined_pct']:.3f}%",
                         f"{COMBINED_LIMIT_PCT:g}%", f"{top['run']} and {partition['run']}"])
    out += table(["Level", "Rail", "mV at 1.0x", "1.0x", f"{DENSITY_SCALE}x", "Limit at 1.0x", "Run"], rows)
    places = [f"{DESIGNS[level]} {net}: {run['drop'][net]['where']}" for level, run in runs.items() for net in RAILS]
    if top:
        for net in RAILS:
            instance, where = check["drops"][net]["top_where"].split(" ", 1)
            places.append(f"top at the partitions' pins, {net}: {check['drops'][net]['top_mv']:.2f} mV at "
                          f"``{instance}`` {where}")
    out += ["The worst places are:", ""] + bullets(places)

    # CURRENT DENSITY
    out += heading(f"Current density at {DENSITY_SCALE} times", "=")
    out += para(f"The check matches every segment of the current files to its strap or via array and divides its "
                f"current, scaled to {DENSITY_SCALE} times the power, by the strap's width or the array's cuts. The "
                f"figures are the worst of each layer as a share of its DC limit, followed by the density itself in "
                f"the limit's unit. A dash marks a layer that carries no current of that level's grid. The figures "
                f"come from " + ", ".join(f"{DESIGNS[level]} {run['run']}" for level, run in runs.items()) + ".")
    rows = []
    for layer in LAYERS:
        cells = [check["densities"][(level, net)].get(layer) for level in levels for net in RAILS]
        if not any(cells):
            continue
        known = next(cell for cell in cells if cell)
        rows.append([layer, f"{known['limit']:g} {known['unit']}"] +
                    [f"{cell['pct']:.2f}% ({cell['density']:.3g})" if cell else "-" for cell in cells])
    out += table(["Layer", "DC limit"] + [f"{DESIGNS[level]} {net}" for level in levels for net in RAILS], rows)
    left = []
    for level in levels:
        for net in RAILS:
            segments, macros, cells = check["counts"][(level, net)]
            pins = "the SRAMs' and the partitions' own pins" if level == "top" else "the SRAMs' own pins"
            left.append(f"{DESIGNS[level]} {net}: {macros:,} on {pins} and {cells:,} in the cells' own Metal1 pins, "
                        f"of {segments:,}")
    out += ["These segments are left out, because they are no straps of the grid:", ""] + bullets(left)
    out += para("The partition's TopMetal1 straps are its supply sources in its own run and a macro's pins in the "
                "top's, so their own current is in neither run's figures.")
    places = []
    for level in levels:
        for net in RAILS:
            cell = max(check["densities"][(level, net)].values(), key=lambda entry: entry["pct"])
            places.append(f"{DESIGNS[level]} {net}: {cell['where']}, {cell['pct']:.2f}%")
    out += ["The worst places are:", ""] + bullets(places)

    # CUT LAYERS
    out += heading("Limits of the cut layers", "=")
    out += para("The kit's process specification gives the DC limit of each cut layer per via (SG13G2 Process "
                "Specification Rev. 1.2, section 2.15 Maximum Current Densities, for 11 years at 105 °C). Its row "
                "for Via1 reads JMAXVIA1, 0.4 mA/Via, and the other vias follow in the same unit, with Cont at "
                "0.3 mA/Cnt. Every via of the kit is one cut of a fixed width (SG13G2 Layout Rules Rev. 0.4, "
                "sections 5.19 to 5.24, rules V1.a, Vn.a, TV1.a and TV2.a), so the limit holds for each cut. The "
                "technology LEF repeats the same figures as DCCURRENTDENSITY without a unit, where the LEF format "
                "would take a cut layer's value in mA/um² of cut area. The check applies them per cut and stops if "
                "the LEF's figures differ from the specification's.")
    out += para("The solver splits a large via array into several resistors and does not give their cuts, so the "
                "check sums the current of an array over its resistors and divides it by the array's cuts. This "
                "assumes that the cuts of an array share its current evenly. The grid's lowest layer is Metal1, so "
                "no contact carries its current.")
    sources = " and ".join(f"``signoff/{run['folder']}/ir`` of {run['run']} ({run['design']})" for run in runs.values())
    out += para(f"The table gives the worst array of each level over both rails at {DENSITY_SCALE} times the power, "
                f"from the currents in {sources}. The last column reads the LEF's figure in mA/um² of cut "
                f"instead, which the specification does not support and the check does not apply.")
    rows = []
    for layer in CUT_LAYERS:
        cells = []
        for level in levels:
            found = [check["densities"][(level, net)][layer] for net in RAILS if layer in check["densities"][(level, net)]]
            cells.append(max(found, key=lambda cell: cell["pct"]) if found else None)
        known = [cell for cell in cells if cell]
        if not known:
            continue
        if known[0]["unit"] != "mA a cut":
            raise TableError(f"the check gives {layer} in {known[0]['unit']}, not mA a cut")
        worst = max(cell["pct"] for cell in known)
        rows.append([layer, f"{known[0]['limit']:g} mA", f"{CUT_WIDTH[layer]:.2f} um"] +
                    [f"{cell['pct']:.2f}%" if cell else "-" for cell in cells] +
                    [f"{100 * DENSITY_FRACTION:.0f}%", f"{worst / CUT_WIDTH[layer] ** 2:.1f}%"])
    out += table(["Layer", "Limit a via", "Cut"] + [DESIGNS[level] for level in levels] + ["Bar", "Read per um²"], rows)
    over = [row[0] for row in rows if float(row[-1].rstrip("%")) > 100 * DENSITY_FRACTION]
    if over:
        out += para(f"Read per um², {', '.join(over[:-1]) + ' and ' + over[-1] if len(over) > 1 else over[0]} would "
                    f"be over the bar, so the unit decides the verdict.")

    # HEADROOM
    out += heading("Headroom", "=")
    out += para("This is the power at which each bound would be reached, extrapolated linearly from the measured "
                "figures. It assumes that a heavier workload draws its current where this one does, so a workload "
                "that loads one region more than the rest reaches a bound sooner.")
    rows = []

    def bound(what, level, factor, run_names):
        unit = "a partition" if level == "partition" else "the block"
        rows.append([what, f"{factor:.2f}", f"{factor * runs[level]['power_mw']:,.0f} mW {unit}", run_names])

    for level, run in runs.items():
        share = run["drop"]["VDD"]["limit_pct"]
        bound(f"{DESIGNS[level]} drop at its {share:g}% share", level,
              share / max(run["drop"][net]["pct"] for net in RAILS), run["run"])
        worst = max(cell["pct"] for net in RAILS for cell in check["densities"][(level, net)].values())
        bound(f"{DESIGNS[level]} density at {100 * DENSITY_FRACTION:.0f}% of the limit", level,
              DENSITY_SCALE * 100 * DENSITY_FRACTION / worst, run["run"])
    if top:
        worst = max(check["drops"][net]["combined_pct"] for net in RAILS)
        bound(f"combined drop at {COMBINED_LIMIT_PCT:g}%", "top", COMBINED_LIMIT_PCT / worst,
              f"{top['run']} and {partition['run']}")
    out += table(["Bound", "Times the workload", "Power", "Run"], rows)
    if top:
        out += para("The combined row scales the top's power, which counts each partition at its own run's power, "
                    "and the partitions' power together.")

    # VERDICTS
    out += heading("Verdicts", "=")
    out += table(["Source", "Verdict"],
                 [[f"sign-off {DESIGNS[level]}, {run['run']}", run["verdict"]] for level, run in runs.items()] +
                 [["combined check", f"IR-EM {check['verdict'][0]}"]])
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the peak-workload IR and current-density table.")
    parser.add_argument("--check", required=True, help="the output of scripts/ir_em.py")
    parser.add_argument("--partition-signoff", required=True)
    parser.add_argument("--partition-run", required=True, help="the run's name in runs/runs.csv")
    parser.add_argument("--partition-config", default="signoff/subarray_corr.toml")
    parser.add_argument("--top-signoff")
    parser.add_argument("--top-run")
    parser.add_argument("--top-config", default="signoff/compass_acq.toml")
    parser.add_argument("--partition-only", action="store_true",
                        help="the top has no sign-off run yet: write the partition's figures and say so")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.partition_only and (args.top_signoff or args.top_run):
        parser.error("--partition-only takes no --top-signoff or --top-run")
    if not args.partition_only and not (args.top_signoff and args.top_run):
        parser.error("give --top-signoff and --top-run, or --partition-only")
    if not args.partition_run.strip() or (args.top_run is not None and not args.top_run.strip()):
        parser.error("a run name is empty")

    try:
        check = read_check(args.check, args.partition_only)
        runs = {"partition": read_run("partition", args.partition_signoff, args.partition_run, args.partition_config)}
        if not args.partition_only:
            runs["top"] = read_run("top", args.top_signoff, args.top_run, args.top_config)
        # The check's log is a separate input, so it must be of these runs.
        for net in RAILS:
            mine, theirs = check["drops"][net]["own_mv"], runs["partition"]["drop"][net]["mv"]
            if not math.isclose(mine, theirs, rel_tol=0.005, abs_tol=0.011):
                raise TableError(f"the check read a partition drop of {mine} mV on {net}, the sign-off run "
                                 f"{args.partition_run} {theirs} mV: the check ran on other files")
            if abs(check["drops"][net]["supply"] - runs["partition"]["supply"]) > 0.01:
                raise TableError(f"the check and the partition's run have different supplies on {net}")
        text = document(check, runs, args.partition_only)
    except TableError as error:
        print(f"IR-EM-TABLE FAIL {error}")
        return 1
    Path(args.output).write_text(text)
    print(f"IR-EM-TABLE wrote {args.output} from {', '.join(run['run'] for run in runs.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
