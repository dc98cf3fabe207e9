#!/usr/bin/env python3
"""Setup endpoints of a level sorted into the classes of the 160 MHz timing analysis.

    timing_classes.py LEVEL TABLE [--markdown]

TABLE is written by scripts/timing_classes.tcl (every endpoint with its worst path).
Each class gets its endpoint count, failing count, worst slack, and the logic depth and
wire share of its worst path. A path that no rule names fails the script, so that a
class cannot be lost.
"""
import argparse
import csv
import re
import sys

# Rules are tried in order: (class, endpoint pattern, startpoint pattern, how). With
# "and" both patterns must match, with "or" either. A port is a name without "/".
PORT = r"^[^/]+$"
PARTITION = [
    ("SRAM outputs", None, r"u_\w+_ram\d?\.u_macro/[AB]_DOUT", "or"),
    ("SRAM inputs", r"u_\w+_ram\d?\.u_macro/", None, "or"),
    ("resets", None, r"^rst_n$", "or"),
    ("scan ports", r"^scan_out", r"^scan_in", "or"),
    ("memory test", r"^u_mbist\.|^mbist_", r"^u_mbist\.|^mbist_start", "or"),
    ("partition pins", PORT, r"^(in_|cfg_we|cfg_addr|cfg_wdata)", "or"),
    ("configuration", None, r"^cfg_|^u_coeff_store|^lag\[|^shift\[|^framed", "or"),
    ("lanes' beam select", r"^g_lane", r"^u_psum_engine\.(beam|lane_coeff)|^g_lane", "and"),
    ("shared multipliers", r"^u_diff_product|^u_derotator", None, "or"),
    ("partial sums", r"^u_psum_engine|^psum\d_", None, "or"),
    ("lag line and history", r"^u_lag_line|^u_tap_history|^lag_", None, "or"),
    ("control", r".", r".", "and"),
]

TOP = [
    ("SRAM outputs", None, r"u_capture_ram\d\.u_macro/A_DOUT", "or"),
    ("SRAM inputs", r"u_capture_ram\d\.u_macro/", None, "or"),
    ("resets", None, r"^rst_n$|^rp_rst_n$|^tp_trst_n$|^u_reset\.", "or"),
    ("scan ports", r"^tp_scan_out", r"^tp_scan_in", "or"),
    ("memory test", r"^u_mbist_ctrl|^u_tap_ctrl|^tp_tdo", r"^u_mbist_ctrl|^u_tap_ctrl|^tp_t", "or"),
    ("front-end crossing", r"^fe_|^u_fe_pocket", r"^fe_", "or"),
    ("dm_ stream", r"^dm_", r"^dm_", "or"),
    ("phasor broadcast", r"^u_subarray\d/in_phasor|^u_phasor_fanout", None, "or"),
    ("partition pins", r"^u_subarray\d/", r"^u_subarray\d/", "or"),
    ("register port", r"^rp_|^u_reg_port\.u_rp", r"^rp_", "or"),
    ("configuration", None, r"^u_reg_port|^u_reg_file", "or"),
    ("refinement and loop", r"^u_refine|^u_track_loop", None, "or"),
    ("oscillator", r"^u_nco", None, "or"),
    ("combiner and detection", r"^u_combiner|^u_result_stream", None, "or"),
    ("capture", r"^u_capture|^u_sample_fanout", None, "or"),
    ("other", r".", r".", "and"),
]


def classify(rules, endpoint, startpoint):
    for name, end_pattern, start_pattern, how in rules:
        end = end_pattern is not None and re.search(end_pattern, endpoint) is not None
        start = start_pattern is not None and re.search(start_pattern, startpoint) is not None
        if (how == "and" and end and start) or (how == "or" and (end or start)):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["subarray_corr", "compass_acq"])
    parser.add_argument("table")
    args = parser.parse_args()
    rules = PARTITION if args.level == "subarray_corr" else TOP

    classes = {name: None for name, _, _, _ in rules}
    rows = 0
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name = classify(rules, row["endpoint"], row["startpoint"])
            if name is None:
                print(f"TIMING-CLASSES FAIL no class for {row['startpoint']} -> {row['endpoint']}")
                return 1
            slack = float(row["slack"])
            wire, cell = float(row["wire_ns"]), float(row["cell_ns"])
            entry = classes[name] or {"count": 0, "failing": 0, "worst": None}
            entry["count"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"]:
                entry.update(worst=slack, depth=int(row["depth"]),
                             wire=wire / (wire + cell) if wire + cell > 0 else 0.0,
                             path=f"{row['startpoint']} -> {row['endpoint']}")
            classes[name] = entry
    if rows == 0:
        print(f"TIMING-CLASSES FAIL {args.table} has no endpoints")
        return 1

    print(f"{'class':26s} {'endpoints':>9s} {'failing':>7s} {'worst ns':>8s} {'depth':>5s} {'wire':>5s}  worst path")
    for name, entry in classes.items():
        if entry is None:
            print(f"{name:26s} {0:9d}")
            continue
        print(f"{name:26s} {entry['count']:9d} {entry['failing']:7d} {entry['worst']:8.3f} {entry['depth']:5d} "
              f"{100 * entry['wire']:4.0f}%  {entry['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
