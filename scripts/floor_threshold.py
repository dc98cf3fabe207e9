#!/usr/bin/env python3
import argparse
import importlib.util
import multiprocessing
import os
import random
import shutil
import subprocess
import sys
import tempfile
import textwrap
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATCH = os.path.join(ROOT, "eco", "framed", "model.patch")
DOC = os.path.join(ROOT, "doc", "floor_threshold.rst")

FRAMED_ID = 0xC0A50003
LAG = 64
SEED_COUNT = 16
MODEL_THRESHOLD = 0x20          # the model's own floor is compared with the replay at this value
THRESHOLDS = range(0x10, 0x100)

# name, noise amplitude a (uniform -a..a-1 per component), SHIFT, ALPHA, silent seeding
SETTINGS = [
    ("noise 45", 45, 18, 6, False),
    ("noise 100", 100, 18, 6, False),
    ("noise 300", 300, 18, 6, False),
    ("noise 1000", 1000, 18, 6, False),
    ("noise 300, SHIFT 16", 300, 16, 6, False),
    ("noise 300, ALPHA 4", 300, 18, 4, False),
    ("noise 300, ALPHA 8", 300, 18, 8, False),
    ("noise 300, seeded on silence", 300, 18, 6, True),
    ("noise 300, ALPHA 4, seeded on silence", 300, 18, 4, True),
]


# MODEL

def framed_model(work):
    """Copy the reference model and apply the framed release's patch to it."""
    target = os.path.join(work, "model")
    os.makedirs(target)
    for name in ("compass_model.py", "test_model.py"):
        shutil.copy(os.path.join(ROOT, "model", name), target)
    result = subprocess.run(["patch", "-p1", "-F0", "-s", "--no-backup-if-mismatch", "-d", work],
                            stdin=open(PATCH), capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FLOOR-THRESHOLD FAIL model patch does not apply: {result.stdout}{result.stderr}")
    return os.path.join(target, "compass_model.py")


def load_model(path):
    spec = importlib.util.spec_from_file_location("compass_model_framed", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if getattr(module, "ID_VALUE", None) != FRAMED_ID or not hasattr(module, "LAG_FRAMED"):
        raise RuntimeError(f"{path} is not the framed release's model (ID or LAG_FRAMED missing)")
    return module


# RECORDING

def record(job):
    """P of every correlation of each beam, runs separated by a restart, with the model's own
    hit and floor compared against the replay at MODEL_THRESHOLD."""
    path, noise, shift, alpha, silent, runs, length, seed = job
    model = load_model(path)
    registers = model.REGISTERS
    codes = model.preamble_codes(seed)
    top = model.Top()
    top.write(registers["LAG"], LAG | model.LAG_FRAMED)
    for index, word in enumerate(model.coeff_words_for(codes, LAG)):
        top.write(registers["COEFF0"] + index, word)
    top.write(registers["THRESHOLD"], MODEL_THRESHOLD)
    top.write(registers["ALPHA"], alpha)
    top.write(registers["CTRL"], model.CTRL_SEARCH_EN)
    rng = random.Random(seed)
    quiet = LAG + 127 + SEED_COUNT if silent else 0
    limit = 4 * (length + quiet + LAG + 128)
    zero = [0] * 4

    sequences = []
    mismatches = 0
    for _ in range(runs):
        # The SHIFT write restarts the partitions and the combiner, so every run seeds anew.
        top.write(registers["SHIFT"], shift)
        powers = [[] for _ in range(4)]
        states = [[] for _ in range(4)]
        samples = [0] * 4
        push = 0
        while min(len(beam_powers) for beam_powers in powers) < length:
            if push == limit:
                return {"error": f"{min(map(len, powers))} correlations per beam after {push} samples"}
            beam = push % 4
            push += 1
            if samples[beam] < quiet:
                words = zero
            else:
                words = [model.pack_iq(rng.randrange(-noise, noise), rng.randrange(-noise, noise))
                         for _ in range(4)]
            samples[beam] += 1
            top.push_samples(beam, words)
            if top.last_combined is None:
                continue
            combined, _, _, power, hit = top.last_combined
            powers[combined].append(power)
            states[combined].append((hit, top.floor[combined]))

        for beam_powers, beam_states in zip(powers, states):
            trace = []
            replay(beam_powers, MODEL_THRESHOLD, alpha, trace=trace)
            mismatches += sum(1 for ours, theirs in zip(trace, beam_states) if ours != theirs)
            sequences.append(beam_powers[:length])
    return {"sequences": sequences, "clips": top.clip_count, "mismatches": mismatches}


# FLOOR ARITHMETIC

def replay(powers, threshold, alpha, rounded=True, trace=None):
    """Seeding, hit compare and floor update over one beam's run.

    The settled figures are taken over the run's second half, split in two quarters to
    show a floor that is still falling. The floor counted is the one the compare uses.
    """
    floor = 0
    bias = 1 << alpha >> 1 if rounded else 0
    seed_bias = 8 if rounded else 0
    half = SEED_COUNT + (len(powers) - SEED_COUNT) // 2
    quarter = half + (len(powers) - half) // 2
    hits = late_hits = third = fourth = 0
    for index, power in enumerate(powers):
        hit = False
        if index < SEED_COUNT:
            floor = power if index == 0 else floor + ((power - floor + seed_bias) >> 4)
        else:
            hit = power * 16 > (max(floor, 1) if rounded else floor) * threshold
            if hit:
                hits += 1
            else:
                floor += (power - floor + bias) >> alpha
        if index >= half:
            late_hits += hit
            if index < quarter:
                third += max(floor, 1) if rounded else floor
            else:
                fourth += max(floor, 1) if rounded else floor
        if trace is not None:
            trace.append((hit, floor))
    return {"hits": hits, "count": len(powers) - SEED_COUNT, "late_hits": late_hits,
            "late_count": len(powers) - half, "third": third / (quarter - half),
            "fourth": fourth / (len(powers) - quarter), "final": floor}


def replay_chunk(job):
    sequences, thresholds, alpha, rounded = job
    return [[replay(powers, threshold, alpha, rounded) for powers in sequences] for threshold in thresholds]


def noise_mean(sequences):
    """Mean P over the second half of every run, the span of the settled figures."""
    total = count = 0
    for powers in sequences:
        half = SEED_COUNT + (len(powers) - SEED_COUNT) // 2
        total += sum(powers[half:])
        count += len(powers) - half
    return total / count


# HOLD RULE

HOLD_RATIO = 0.5                # settled floor against the mean P of the noise, every beam and run
HOLD_TREND = 0.95               # last quarter's floor against the third quarter's, pooled


def summarise(results, mean):
    ratios = sorted((result["third"] + result["fourth"]) / 2 / mean for result in results)
    third = sum(result["third"] for result in results)
    trend = sum(result["fourth"] for result in results) / third if third else 1.0
    return {
        "hit_rate": sum(result["hits"] for result in results) / sum(result["count"] for result in results),
        "late_hit_rate": sum(result["late_hits"] for result in results)
                         / sum(result["late_count"] for result in results),
        "median": ratios[len(ratios) // 2],
        "lowest": ratios[0],
        "highest": ratios[-1],
        "trend": trend,
        "holds": ratios[0] >= HOLD_RATIO and trend >= HOLD_TREND,
    }


def lowest_holding(table):
    """Lowest THRESHOLD from which the floor holds at every higher value, or None."""
    lowest = None
    for threshold in sorted(table, reverse=True):
        if not table[threshold]["holds"]:
            break
        lowest = threshold
    return lowest


# RUNS

def record_all(pool, path, settings, runs, length):
    jobs = [(path, noise, shift, alpha, silent, runs, length, 1000 + index)
            for index, (_, noise, shift, alpha, silent) in enumerate(settings)]
    recorded = pool.map(record, jobs)
    for (name, *_), result in zip(settings, recorded):
        if "error" in result:
            raise RuntimeError(f"{name}: the model gave {result['error']}")
        if result["mismatches"]:
            raise RuntimeError(f"{name}: the replay differs from the model's hit or floor in "
                               f"{result['mismatches']} correlations at THRESHOLD {MODEL_THRESHOLD:#04x}")
    return recorded


def replay_all(pool, settings, recorded, thresholds, rounded=True, chunk=16):
    jobs = []
    for (_, _, _, alpha, _), result in zip(settings, recorded):
        for start in range(0, len(thresholds), chunk):
            jobs.append((result["sequences"], thresholds[start:start + chunk], alpha, rounded))
    chunks = iter(pool.map(replay_chunk, jobs))
    tables = []
    for result in recorded:
        mean = noise_mean(result["sequences"])
        table = {}
        for start in range(0, len(thresholds), chunk):
            for threshold, results in zip(thresholds[start:start + chunk], next(chunks)):
                table[threshold] = summarise(results, mean)
        tables.append((mean, table))
    return tables


# CHECK

CHECK_SETTINGS = [
    ("noise 45", 45, 18, 6, False),
    ("noise 300", 300, 18, 6, False),
]


def check(pool, path):
    recorded = record_all(pool, path, CHECK_SETTINGS, 2, 4000)
    weak, strong = recorded
    failures = []

    # old arithmetic on weak noise at 0xFF
    weak_mean = noise_mean(weak["sequences"])
    old = [replay(powers, 0xFF, 6, rounded=False) for powers in weak["sequences"]]
    if any(result["final"] != 0 for result in old):
        failures.append("old arithmetic: a floor of noise 45 at THRESHOLD 0xFF did not drain to 0")
    old_summary = summarise(old, weak_mean)
    if old_summary["late_hit_rate"] < 0.5 or old_summary["holds"]:
        failures.append(f"old arithmetic: noise 45 at 0xFF hit {old_summary['late_hit_rate']:.3f} of the time")
    new_summary = summarise([replay(powers, 0xFF, 6) for powers in weak["sequences"]], weak_mean)
    if new_summary["late_hit_rate"] > 0.01 or not new_summary["holds"]:
        failures.append(f"new arithmetic: noise 45 at 0xFF hit {new_summary['late_hit_rate']:.3f} of the time, "
                        f"lowest floor {new_summary['lowest']:.3f} of the mean")

    # drain below P/F = 2 and hold well above it
    strong_mean = noise_mean(strong["sequences"])
    low = summarise([replay(powers, 0x20, 6) for powers in strong["sequences"]], strong_mean)
    high = summarise([replay(powers, 0x40, 6) for powers in strong["sequences"]], strong_mean)
    if low["holds"] or low["late_hit_rate"] < 0.5:
        failures.append(f"noise 300 at 0x20 held (hit rate {low['late_hit_rate']:.3f})")
    if not high["holds"] or high["late_hit_rate"] > 0.1:
        failures.append(f"noise 300 at 0x40 did not hold (hit rate {high['late_hit_rate']:.3f}, "
                        f"lowest floor {high['lowest']:.3f} of the mean)")

    print(f"old arithmetic, noise 45, 0xFF: hit rate {old_summary['late_hit_rate']:.3f}, "
          f"final floors {sorted(set(result['final'] for result in old))}")
    print(f"new arithmetic, noise 45, 0xFF: hit rate {new_summary['late_hit_rate']:.4f}, "
          f"floor {new_summary['median']:.3f} of the mean P {weak_mean:.2f}")
    print(f"noise 300, 0x20: hit rate {low['late_hit_rate']:.3f}, floor {low['median']:.3f}; "
          f"0x40: hit rate {high['late_hit_rate']:.3f}, floor {high['median']:.3f}")
    return failures


# TABLE

TABLE_THRESHOLDS = [0x10, 0x18, 0x1C, 0x20, 0x21, 0x22, 0x24, 0x26, 0x28, 0x29, 0x2A, 0x2B, 0x2C, 0x2E,
                    0x30, 0x38, 0x40, 0x60, 0x80, 0xC0, 0xFF]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def hexa(value):
    return "none" if value is None else f"0x{value:02X}"


def paragraph(*sentences):
    # A wrapped line must not start with "- ", which reStructuredText can read as a list.
    text = " ".join(sentences).replace(" - ", "\0-\0")
    return [line.replace("\0", " ") for line in textwrap.wrap(text, 88)] + [""]


def write_doc(settings, recorded, tables, runs, length, command, seconds):
    short = [f"S{index + 1}" for index in range(len(settings))]
    noisy = [index for index, setting in enumerate(settings) if not setting[4]]
    lowest = {index: lowest_holding(tables[index][1]) for index in range(len(settings))}

    def overall(indices):
        values = [lowest[index] for index in indices]
        return None if None in values else max(values)

    every = overall(noisy)
    at_alpha6 = overall([index for index in noisy if settings[index][3] == 6])

    # design and method
    lines = [f".. Generated by scripts/floor_threshold.py ({command}); do not edit.", "",
             "=====================", "Noise floor threshold", "=====================", ""]
    lines += paragraph(
        "The combiner detects a hit when P x 16 > max(F, 1) x THRESHOLD, and only correlations",
        "that do not hit update the floor F (compass-acq specification, Combiner and detection).",
        "On noise alone a low THRESHOLD therefore lets the floor settle where the mean of the P",
        "values below F x THRESHOLD/16 equals F, and for P close to exponential no such level",
        "exists below P/F = 2. We take the lowest THRESHOLD at which the floor holds from the",
        "framed release's reference model rather than from that estimate.")
    lines += ["Method", "------", ""]
    lines += paragraph(
        "We drive the full model (the reference model with the framed release's model patch)",
        "with uniform integer noise of -a to a-1 on both components of every beam on every",
        "subarray, one beam-sample every four cycles in turn. The configuration is LAG 0xC0 (L 64,",
        "FRAMED), COEFF of a single preamble, CTRL with SEARCH_EN alone and the SHIFT and ALPHA of",
        f"each setting. A SHIFT write starts each of {runs} runs, so every run seeds all four floors",
        f"anew, and each run gives {length:,} correlations per beam. P does not depend on THRESHOLD",
        "or the floor, so we record every beam's P once per setting and replay the seeding, the",
        "compare and the floor update for every THRESHOLD from 0x10 to 0xFF. The model itself runs",
        f"at THRESHOLD 0x{MODEL_THRESHOLD:02X}, and the run fails unless the replay gives exactly the model's",
        "hit and floor on every correlation of every setting.")
    lines += paragraph(
        "The settled floor is the mean of max(F, 1) over the second half of a run, as a fraction",
        "of the mean P over the same span. We say that the floor holds at a THRESHOLD when both",
        "of the following are met:")
    lines += [
        f"* the settled floor is at least {HOLD_RATIO} of the mean P in every beam of every run,",
        "* pooled over beams and runs, the floor over the last quarter of a run is at least",
        f"  {HOLD_TREND} of that over its third quarter, so it is not still falling.",
        "",
    ]
    lines += paragraph(
        "A floor that drains fails the first rule long before its hit rate reaches 1. The lowest",
        "THRESHOLD of a setting is the lowest value from which the floor holds at every higher",
        "value.")

    # summary
    lines += ["Results", "-------", ""]
    if every is None:
        summary = ["No THRESHOLD holds the floor in every setting seeded on noise."]
    else:
        at_every = [tables[index][1][every] for index in noisy]
        summary = [
            f"On noise alone the floor holds from THRESHOLD {hexa(every)} up in every setting seeded on",
            f"noise, and from {hexa(at_alpha6)} up in every one at the reset ALPHA of 6. At {hexa(every)} the hit",
            f"rate lies between {100 * min(entry['hit_rate'] for entry in at_every):.1f}% and",
            f"{100 * max(entry['hit_rate'] for entry in at_every):.1f}% in those settings, and the median",
            f"settled floor between {min(entry['median'] for entry in at_every):.2f} and",
            f"{max(entry['median'] for entry in at_every):.2f} of the mean P.",
        ]
    lines += paragraph(*summary, f"The run that made these figures (``{command}``) took",
                       f"{seconds:.0f} s of wall time.")

    rows = []
    for index, ((_, noise, shift, alpha, silent), result, (mean, table)) in enumerate(
            zip(settings, recorded, tables)):
        at = table.get(lowest[index])
        rows.append([short[index], f"-{noise} to {noise - 1}", str(shift), str(alpha),
                     "silence" if silent else "noise", f"{mean:,.1f}", str(result["clips"]),
                     hexa(lowest[index]), f"{100 * at['hit_rate']:.1f}" if at else "-",
                     f"{at['median']:.2f}" if at else "-"])
    lines += rst_table(["setting", "noise", "SHIFT", "ALPHA", "seeded on", "mean P", "clipped",
                        "lowest", "hits (%)", "floor"], rows)
    lines += [""]
    lines += paragraph(
        "Clipped counts the correlations that saturated anywhere in the partitions. The last",
        "two columns give the hit rate and the median settled floor at the lowest THRESHOLD.",
        "The hit rate is the fraction of the correlations after seeding that hit, over every",
        "beam and run (percent):")

    # per threshold
    rows = [[hexa(threshold)] + [f"{100 * table[threshold]['hit_rate']:.1f}" for _, table in tables]
            for threshold in TABLE_THRESHOLDS]
    lines += rst_table(["THRESHOLD"] + short, rows)
    lines += [""]
    lines += paragraph(
        "The settled floor as a fraction of the mean P is given as the median over beams and",
        "runs with the lowest in parentheses. A star marks a THRESHOLD at which the floor does",
        "not hold:")
    rows = []
    for threshold in TABLE_THRESHOLDS:
        row = [hexa(threshold)]
        for _, table in tables:
            entry = table[threshold]
            row.append(f"{entry['median']:.2f} ({entry['lowest']:.2f}){'' if entry['holds'] else ' *'}")
        rows.append(row)
    lines += rst_table(["THRESHOLD"] + short, rows)
    lines += [""]

    # special cases
    lines += ["Special cases", "-------------", ""]
    for index in noisy:
        mean, table = tables[index]
        alpha = settings[index][3]
        if mean >= 1 << alpha:
            continue
        lines += paragraph(
            f"In {short[index]} the mean P of {mean:.2f} lies below 2^ALPHA = {1 << alpha}. The update adds",
            f"nothing while P - F lies between -{1 << alpha >> 1} and {(1 << alpha >> 1) - 1}, so a floor moves",
            "only on a P far from it and mostly stays near its seed. The settled floors lie between",
            f"{table[0x10]['lowest']:.2f} and {table[0x10]['highest']:.2f} of the mean at THRESHOLD 0x10, and",
            f"between {table[0xFF]['lowest']:.2f} and {table[0xFF]['highest']:.2f} at 0xFF.")
    for index, setting in enumerate(settings):
        if not setting[4]:
            continue
        mean, table = tables[index]
        alpha = setting[3]
        rise = 1 << alpha + 3
        stuck = [entry for threshold, entry in table.items() if threshold < min(rise, 0x100)]
        recovery = ("It never recovers." if lowest[index] is None
                    else f"It recovers from THRESHOLD {hexa(lowest[index])} up.")
        lines += paragraph(
            f"In {short[index]} the first {LAG + 127 + SEED_COUNT} samples of every beam are zero, so the",
            "floor is seeded at 0 before the noise starts. A floor of 0 compares as 1, so any P",
            "above THRESHOLD/16 hits. A correlation that does not hit raises the floor only when",
            f"P is at least 2^(ALPHA-1) = {1 << alpha >> 1}, which needs a THRESHOLD of at least",
            f"2^(ALPHA+3) = 0x{rise:X}. Below that the settled floor stays at or below",
            f"{max(entry['highest'] for entry in stuck) * mean:.0f} and the hit rate is at least",
            f"{100 * min(entry['hit_rate'] for entry in stuck):.1f}%. {recovery}")
    lines += paragraph(
        "The generator's check (``--check``) fails unless the earlier arithmetic, which shifted",
        "P - F without rounding and compared with F itself, drains the floor of S1's noise to 0",
        "at THRESHOLD 0xFF while the present arithmetic holds it, and unless the floor of S3's",
        "noise drains at 0x20 and holds at 0x40.")
    with open(DOC, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="short run with pass or fail checks, no table")
    parser.add_argument("--model", help="framed model file to use instead of patching model/")
    parser.add_argument("--runs", type=int, default=8)
    parser.add_argument("--length", type=int, default=16000, help="correlations per beam and run")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    args = parser.parse_args()
    start = time.monotonic()

    with tempfile.TemporaryDirectory() as work:
        path = args.model or framed_model(work)
        try:
            load_model(path)
        except Exception as error:
            sys.exit(f"FLOOR-THRESHOLD FAIL model: {error}")
        with multiprocessing.Pool(args.jobs) as pool:
            if args.check:
                try:
                    failures = check(pool, path)
                except RuntimeError as error:
                    failures = [str(error)]
                for failure in failures:
                    print(f"FLOOR-THRESHOLD FAIL {failure}")
                if failures:
                    sys.exit(1)
                print(f"FLOOR-THRESHOLD PASS ({time.monotonic() - start:.0f} s)")
                return
            try:
                recorded = record_all(pool, path, SETTINGS, args.runs, args.length)
            except RuntimeError as error:
                sys.exit(f"FLOOR-THRESHOLD FAIL {error}")
            tables = replay_all(pool, SETTINGS, recorded, list(THRESHOLDS))

    command = "python3 scripts/floor_threshold.py"
    if args.runs != 8 or args.length != 16000:
        command += f" --runs {args.runs} --length {args.length}"
    write_doc(SETTINGS, recorded, tables, args.runs, args.length, command, time.monotonic() - start)
    print(f"wrote {os.path.relpath(DOC, ROOT)} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
