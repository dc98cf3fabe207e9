#!/usr/bin/env python3
import argparse
import importlib.util
import math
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
WINDOW = LAG + 127              # samples of a beam before its first correlation
SEED_COUNT = 16
ONE = 1 << 16                   # the floor's unit, 16 fraction bits
MODEL_THRESHOLD = 0x20          # the model's own hit and floor are compared with the replay at this value
THRESHOLDS = range(0x01, 0x100)
FULL_SCALE = 2048               # 12-bit sample components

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

# settling: amplitude before and after the change (0 is silence), at SHIFT 18 and ALPHA 6
TRANSITIONS = [
    (0, 100), (0, 300), (0, 1000), (0, FULL_SCALE),
    (45, 100), (45, 300), (45, 1000), (45, FULL_SCALE),
    (1000, 300), (1000, 100), (1000, 45),
]
SETTLE_SHIFT = 18
SETTLE_ALPHA = 6
SETTLE_MODEL_THRESHOLD = 0xFF
SETTLE_BEFORE = 1000            # correlations of a beam on the first noise before the change
SETTLE_AFTER = 6000             # correlations of a beam after the change
RISE_LEVEL = 0.9
FALL_LEVEL = 1.1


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


# FLOOR ARITHMETIC

def replay(powers, threshold, alpha):
    """Hit and floor (units of 2^-16) after every correlation of one beam's run."""
    hits = []
    floors = []
    floor = 0
    for index, power in enumerate(powers):
        hit = False
        if index == 0:
            floor = power << 16
        elif index < SEED_COUNT:
            floor += ((power << 16) - floor) >> 4
        else:
            scaled = max(floor >> 16, 1) * threshold
            hit = power * 16 > scaled
            floor += ((scaled << 12 if hit else power << 16) - floor) >> alpha
        hits.append(hit)
        floors.append(floor)
    return hits, floors


def replay_previous(powers, threshold, alpha, rounded=True):
    """The integer floor that only a correlation without a hit moves, with rounded steps and
    max(F, 1) in the compare, or with neither. Floors are returned in units of 2^-16."""
    hits = []
    floors = []
    floor = 0
    bias = 1 << alpha >> 1 if rounded else 0
    seed_bias = 8 if rounded else 0
    for index, power in enumerate(powers):
        hit = False
        if index == 0:
            floor = power
        elif index < SEED_COUNT:
            floor += (power - floor + seed_bias) >> 4
        else:
            hit = power * 16 > (max(floor, 1) if rounded else floor) * threshold
            if not hit:
                floor += (power - floor + bias) >> alpha
        hits.append(hit)
        floors.append(floor << 16)
    return hits, floors


def settled(hits, floors):
    """Figures of one run over its second half: hits, and the floor split in two quarters to
    show a floor that still moves."""
    length = len(floors)
    half = SEED_COUNT + (length - SEED_COUNT) // 2
    quarter = half + (length - half) // 2
    return {"late_hits": sum(hits[half:]), "late_count": length - half,
            "third": sum(floors[half:quarter]) / (quarter - half) / ONE,
            "fourth": sum(floors[quarter:]) / (length - quarter) / ONE,
            "final": floors[-1] / ONE}


def replay_chunk(job):
    sequences, thresholds, alpha, arithmetic = job
    return [[settled(*arithmetic(powers, threshold, alpha)) for powers in sequences]
            for threshold in thresholds]


def noise_mean(sequences):
    """Mean P over the second half of every run, the span of the settled figures."""
    total = count = 0
    for powers in sequences:
        half = SEED_COUNT + (len(powers) - SEED_COUNT) // 2
        total += sum(powers[half:])
        count += len(powers) - half
    return total / count


# RECORDING

def amplitude_at(schedule, sample):
    amplitude = 0
    for start, value in schedule:
        if sample >= start:
            amplitude = value
    return amplitude


def record(job):
    """P of every correlation of each beam, runs separated by a restart, with the model's own
    hit and floor compared against the replay at the model's THRESHOLD. The schedule gives
    the noise amplitude from a beam's sample index on."""
    path, schedule, shift, alpha, threshold, runs, length, seed = job
    model = load_model(path)
    registers = model.REGISTERS
    codes = model.preamble_codes(seed)
    top = model.Top()
    top.write(registers["LAG"], LAG | model.LAG_FRAMED)
    for index, word in enumerate(model.coeff_words_for(codes, LAG)):
        top.write(registers["COEFF0"] + index, word)
    top.write(registers["THRESHOLD"], threshold)
    top.write(registers["ALPHA"], alpha)
    top.write(registers["CTRL"], model.CTRL_SEARCH_EN)
    rng = random.Random(seed)
    limit = 4 * (length + WINDOW + 128)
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
            amplitude = amplitude_at(schedule, samples[beam])
            if amplitude == 0:
                words = zero
            else:
                words = [model.pack_iq(rng.randrange(-amplitude, amplitude), rng.randrange(-amplitude, amplitude))
                         for _ in range(4)]
            samples[beam] += 1
            top.push_samples(beam, words)
            if top.last_combined is None:
                continue
            combined, _, _, power, hit = top.last_combined
            powers[combined].append(power)
            states[combined].append((hit, (top.floor[combined] << 16) | top.floor_fraction[combined]))

        for beam_powers, beam_states in zip(powers, states):
            hits, floors = replay(beam_powers, threshold, alpha)
            mismatches += sum(1 for ours, theirs in zip(zip(hits, floors), beam_states) if ours != theirs)
            sequences.append(beam_powers[:length])
    return {"sequences": sequences, "clips": top.clip_count, "mismatches": mismatches}


def setting_job(path, setting, runs, length, seed):
    _, noise, shift, alpha, silent = setting
    schedule = [(0, 0), (WINDOW + SEED_COUNT, noise)] if silent else [(0, noise)]
    return (path, schedule, shift, alpha, MODEL_THRESHOLD, runs, length, seed)


def transition_job(path, transition, runs, seed):
    before, after = transition
    change = SEED_COUNT if before == 0 else SETTLE_BEFORE
    schedule = [(0, before), (WINDOW + change, after)]
    return (path, schedule, SETTLE_SHIFT, SETTLE_ALPHA, SETTLE_MODEL_THRESHOLD, runs, change + SETTLE_AFTER, seed)


def record_all(pool, jobs, names):
    recorded = pool.map(record, jobs)
    for name, job, result in zip(names, jobs, recorded):
        if "error" in result:
            raise RuntimeError(f"{name}: the model gave {result['error']}")
        if result["mismatches"]:
            raise RuntimeError(f"{name}: the replay differs from the model's hit or floor in "
                               f"{result['mismatches']} correlations at THRESHOLD {job[4]:#04x}")
    return recorded


# HOLD RULE

HOLD_RATIO = 0.5                # settled floor against the mean P of the noise, every beam and run
HOLD_TREND = 0.95               # last quarter's floor against the third quarter's, pooled


def summarise(results, mean):
    ratios = sorted((result["third"] + result["fourth"]) / 2 / mean for result in results)
    third = sum(result["third"] for result in results)
    trend = sum(result["fourth"] for result in results) / third if third else 1.0
    return {
        "late_hit_rate": sum(result["late_hits"] for result in results)
                         / sum(result["late_count"] for result in results),
        "late_hits": sum(result["late_hits"] for result in results),
        "late_count": sum(result["late_count"] for result in results),
        "median": ratios[len(ratios) // 2],
        "lowest": ratios[0],
        "trend": trend,
        "holds": ratios[0] >= HOLD_RATIO and trend >= HOLD_TREND,
    }


def highest(values):
    """Largest of several lowest THRESHOLDs, None when any setting has none."""
    return None if None in values else max(values)


def lowest_holding(table):
    """Lowest THRESHOLD from which the floor holds at every higher value, or None."""
    lowest = None
    for threshold in sorted(table, reverse=True):
        if not table[threshold]["holds"]:
            break
        lowest = threshold
    return lowest


def replay_all(pool, settings, recorded, thresholds, chunk=16):
    jobs = []
    for (_, _, _, alpha, _), result in zip(settings, recorded):
        for start in range(0, len(thresholds), chunk):
            jobs.append((result["sequences"], thresholds[start:start + chunk], alpha, replay))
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


# SETTLING

def crossings(sequences, change, threshold, alpha, rise):
    """Correlations from the change until each beam's floor first reaches RISE_LEVEL (rise) or
    falls to FALL_LEVEL (fall) of the settled level, the first correlation that takes a sample
    of the new noise counted as 1. None where it never does, and for every beam when the
    settled level itself stays below HOLD_RATIO of the mean P."""
    runs = [replay(powers, threshold, alpha)[1][change:] for powers in sequences]
    length = min(map(len, runs))
    half = length // 2
    quarter = half + (length - half) // 2
    third = sum(sum(floors[half:quarter]) for floors in runs) / (len(runs) * (quarter - half))
    fourth = sum(sum(floors[quarter:length]) for floors in runs) / (len(runs) * (length - quarter))
    level = (third + fourth) / 2
    mean = sum(sum(powers[change + half:change + length]) for powers in sequences) / (len(sequences) * (length - half))
    spread_sum = sum((floor - level) ** 2 for floors in runs for floor in floors[half:length])
    wander = (spread_sum / (len(runs) * (length - half))) ** 0.5 / level if level else 0.0

    counts = [None] * len(runs)
    if level / ONE >= HOLD_RATIO * mean:
        target = level * (RISE_LEVEL if rise else FALL_LEVEL)
        for run, floors in enumerate(runs):
            reached = (index for index, floor in enumerate(floors) if (floor >= target if rise else floor <= target))
            index = next(reached, None)
            counts[run] = None if index is None else index + 1
    return {"counts": counts, "level": level / ONE / mean, "mean": mean,
            "trend": fourth / third if third else 1.0, "wander": wander}


def crossing_chunk(job):
    return crossings(*job)


def settle_all(pool, recorded, thresholds):
    jobs = []
    for (before, after), result in zip(TRANSITIONS, recorded):
        change = SEED_COUNT if before == 0 else SETTLE_BEFORE
        for threshold in thresholds:
            jobs.append((result["sequences"], change, threshold, SETTLE_ALPHA, after > before))
    figures = iter(pool.map(crossing_chunk, jobs))
    return [{threshold: next(figures) for threshold in thresholds} for _ in TRANSITIONS]


def spread(counts):
    """Min, median and max, a miss counted as above every count."""
    ordered = sorted(counts, key=lambda count: float("inf") if count is None else count)
    return ordered[0], ordered[len(ordered) // 2], ordered[-1]


# CHECK

CHECK_RUNS = 4
CHECK_LENGTH = 4000
CHECK_SETTINGS = [SETTINGS[0], SETTINGS[2], SETTINGS[7]]
CHECK_LOW = 0x14
CHECK_HIGH = 0x40
TRAP = 0x20                     # highest THRESHOLD at which a floor of integer part 1 cannot rise


def check(pool, path):
    jobs = [setting_job(path, setting, CHECK_RUNS, CHECK_LENGTH, 1000 + SETTINGS.index(setting))
            for setting in CHECK_SETTINGS]
    weak, strong, silent = record_all(pool, jobs, [setting[0] for setting in CHECK_SETTINGS])
    failures = []

    def run(result, threshold, arithmetic=replay, **options):
        results = [settled(*arithmetic(powers, threshold, 6, **options)) for powers in result["sequences"]]
        return results, summarise(results, noise_mean(result["sequences"]))

    # weak noise at 0xFF, the unrounded arithmetic drains
    drained, plain = run(weak, 0xFF, replay_previous, rounded=False)
    if any(result["final"] != 0 for result in drained) or plain["late_hit_rate"] < 0.5:
        failures.append(f"unrounded arithmetic: noise 45 at 0xFF did not drain to 0 "
                        f"(hit rate {plain['late_hit_rate']:.3f})")
    weak_held = run(weak, 0xFF)[1]
    if weak_held["late_hit_rate"] > 0.01 or not weak_held["holds"]:
        failures.append(f"noise 45 at 0xFF hit {weak_held['late_hit_rate']:.3f} of the time, "
                        f"lowest floor {weak_held['lowest']:.3f} of the mean")

    # floor seeded on silence at 0xFF, the rounded arithmetic stays at 0
    stuck = run(silent, 0xFF, replay_previous)[1]
    if stuck["late_hit_rate"] < 0.5:
        failures.append(f"rounded arithmetic: the floor seeded on silence hit only "
                        f"{stuck['late_hit_rate']:.3f} of the time at 0xFF")
    risen = run(silent, 0xFF)[1]
    if risen["late_hit_rate"] > 0.01 or not risen["holds"]:
        failures.append(f"the floor seeded on silence hit {risen['late_hit_rate']:.3f} of the time at 0xFF, "
                        f"lowest floor {risen['lowest']:.3f} of the mean")
    rise = crossings(silent["sequences"], SEED_COUNT, 0xFF, 6, True)
    if None in rise["counts"]:
        failures.append(f"the floor seeded on silence did not reach {RISE_LEVEL} of its settled level at 0xFF "
                        f"in {rise['counts'].count(None)} of {len(rise['counts'])} beams")

    # integer trap of a floor seeded on silence
    trapped = run(silent, TRAP)[1]
    freed = run(silent, TRAP + 1)[1]
    if trapped["holds"] or trapped["late_hit_rate"] < 0.5:
        failures.append(f"the floor seeded on silence held at {TRAP:#04x} (hit rate {trapped['late_hit_rate']:.3f})")
    if not freed["holds"]:
        failures.append(f"the floor seeded on silence did not hold at {TRAP + 1:#04x} "
                        f"(lowest floor {freed['lowest']:.3f} of the mean)")

    # low and high THRESHOLD on noise 300
    low = run(strong, CHECK_LOW)[1]
    high = run(strong, CHECK_HIGH)[1]
    if low["holds"]:
        failures.append(f"noise 300 held at {CHECK_LOW:#04x} (lowest floor {low['lowest']:.3f} of the mean)")
    if not high["holds"] or high["late_hit_rate"] > 0.05:
        failures.append(f"noise 300 at {CHECK_HIGH:#04x} did not hold (hit rate {high['late_hit_rate']:.3f}, "
                        f"lowest floor {high['lowest']:.3f} of the mean)")

    print(f"unrounded, noise 45, 0xFF: hit rate {plain['late_hit_rate']:.3f}, "
          f"final floors {sorted(set(result['final'] for result in drained))}")
    print(f"noise 45, 0xFF: hit rate {weak_held['late_hit_rate']:.4f}, floor {weak_held['median']:.3f} of the mean P")
    print(f"seeded on silence, 0xFF: rounded hit rate {stuck['late_hit_rate']:.3f}, floor {stuck['median']:.3f}; "
          f"now hit rate {risen['late_hit_rate']:.4f}, floor {risen['median']:.3f}, "
          f"rise {spread(rise['counts'])} correlations")
    print(f"seeded on silence, {TRAP:#04x}: hit rate {trapped['late_hit_rate']:.3f}, floor {trapped['median']:.4f}; "
          f"{TRAP + 1:#04x}: hit rate {freed['late_hit_rate']:.3f}, floor {freed['median']:.3f}")
    print(f"noise 300, {CHECK_LOW:#04x}: hit rate {low['late_hit_rate']:.3f}, floor {low['median']:.3f}; "
          f"{CHECK_HIGH:#04x}: hit rate {high['late_hit_rate']:.3f}, floor {high['median']:.3f}")
    return failures


# TABLE

TABLE_THRESHOLDS = [0x01, 0x08, 0x0C, 0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0x1A, 0x1C,
                    0x20, 0x21, 0x24, 0x28, 0x30, 0x40, 0x60, 0x80, 0xC0, 0xFF]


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


def noise_name(amplitude):
    return "silence" if amplitude == 0 else f"-{amplitude} to {amplitude - 1}"


def paragraph(*sentences):
    # A wrapped line must not start with "- ", which reStructuredText can read as a list.
    text = " ".join(sentences).replace(" - ", "\0-\0")
    return [line.replace("\0", " ") for line in textwrap.wrap(text, 88)] + [""]


def exponential(threshold):
    """Settled floor against the mean P, and hit rate, for exponential P: the root of 1 - exp(-cx) = x."""
    scale = threshold / 16
    if scale <= 1:
        return 0.0, 1.0
    ratio = 1.0
    for _ in range(1000):
        ratio = 1 - math.exp(-scale * ratio)
    return ratio, math.exp(-scale * ratio)


def float_of(text):
    return float(text.rstrip("%"))


def cell(counts):
    return " / ".join("never" if count is None else str(count) for count in spread(counts))


def write_doc(recorded, tables, settling, settle_thresholds, args, command, seconds):
    settings = SETTINGS
    short = [f"S{index + 1}" for index in range(len(settings))]
    noisy = [index for index, setting in enumerate(settings) if not setting[4]]
    silent = [index for index, setting in enumerate(settings) if setting[4]]
    lowest = [lowest_holding(table) for _, table in tables]
    on_noise = highest([lowest[index] for index in noisy])
    every = highest(lowest)
    at_alpha6 = highest([lowest[index] for index in range(len(settings)) if settings[index][3] == SETTLE_ALPHA])
    noisy_alpha6 = highest([lowest[index] for index in noisy if settings[index][3] == SETTLE_ALPHA])
    transitions = recorded[len(settings):]

    # design
    lines = [f".. Generated by scripts/floor_threshold.py ({command}); do not edit.", "",
             "=====================", "Noise floor threshold", "=====================", ""]
    lines += paragraph(
        "Each beam keeps a noise floor F with 16 fraction bits. The first 16 valid correlations",
        "of a beam seed it and never hit. Every later correlation hits when P x 16 > max(int(F), 1)",
        "x THRESHOLD, and moves the floor by 2^-ALPHA of the way to a target. The target is P for a",
        "correlation that does not hit and the threshold itself, max(int(F), 1) x THRESHOLD/16, for",
        "one that does (compass-acq specification, Combiner and detection). In units of 2^-16, with",
        "every shift truncating, this is::")
    lines += [
        "    if S < 16:  F = (S == 0) ? P : F + ((P - F) >>> 4);  S += 1",
        "    else:       T   = max(int(F), 1) * THRESHOLD                (40 bits)",
        "                hit = P*16 > T",
        "                F   = F + (((hit ? T/16 : P) - F) >>> ALPHA)",
        "",
    ]
    ratio20, rate20 = exponential(0x20)
    ratio40, rate40 = exponential(0x40)
    lines += paragraph(
        "On noise alone the floor settles where the mean of min(P, cF) equals F, with c =",
        "THRESHOLD/16. For P exponential with mean m and x = F/m this reads 1 - exp(-cx) = x, which",
        "has a root above 0 only for c > 1. The root is 0.5 at c = 2 ln 2 (THRESHOLD 22.2),",
        f"{ratio20:.2f} at 0x20 and {ratio40:.2f} at 0x40, and the hit rate there is exp(-cx),",
        f"{100 * rate20:.1f}% at 0x20, {100 * rate40:.1f}% at 0x40 and {exponential(0xFF)[1]:.1e} at 0xFF.",
        "Below THRESHOLD 16 the target of a hit lies below F, and the floor falls toward 0. We take",
        "the lowest THRESHOLD at which the floor holds from the framed release's reference model,",
        "and give the exponential figures beside the model's as a cross-check.")

    # method
    lines += ["Method", "------", ""]
    lines += paragraph(
        "We drive the full model (the reference model with the framed release's model patch)",
        "with uniform integer noise of -a to a-1 on both components of every beam on every",
        "subarray, one beam-sample every four cycles in turn. The configuration is LAG 0xC0 (L 64,",
        "FRAMED), COEFF of a single preamble, CTRL with SEARCH_EN alone and the SHIFT and ALPHA of",
        f"each setting. A SHIFT write starts each of {args.runs} runs, so every run seeds all four floors",
        f"anew, and each run gives {args.length:,} correlations per beam. P does not depend on THRESHOLD",
        "or the floor, so we record every beam's P once per setting and replay the seeding, the",
        f"compare and the floor update for every THRESHOLD from 0x{THRESHOLDS[0]:02X} to 0x{THRESHOLDS[-1]:02X}.",
        f"The model itself runs at THRESHOLD 0x{MODEL_THRESHOLD:02X}, and the run fails unless the replay",
        "gives exactly the model's hit and floor, integer part and fraction, on every correlation",
        "of every setting.")
    lines += paragraph(
        "The settled floor is the mean of F, fraction included, over the second half of a run, as",
        "a fraction of the mean P over the same span. We say that the floor holds at a THRESHOLD",
        "when both of the following are met:")
    lines += [
        f"* the settled floor is at least {HOLD_RATIO} of the mean P in every beam of every run,",
        "* pooled over beams and runs, the floor over the last quarter of a run is at least",
        f"  {HOLD_TREND} of that over its third quarter, so it is not still falling.",
        "",
    ]
    s3 = tables[2][1]
    lines += paragraph(
        "Every correlation now moves the floor, so it no longer drains through the hits left",
        "out. Just above THRESHOLD 16 it settles, but far below the noise",
        f"(S3 settles at {s3[0x11]['median']:.2f} of the mean P at 0x11, with {100 * s3[0x11]['late_hit_rate']:.0f}% of",
        "its correlations hitting), and the first rule still marks where the floor is of use. A",
        "floor seeded on silence that does not rise to the noise fails the first rule too. The",
        "lowest THRESHOLD of a setting is the lowest value from which the floor holds at every",
        "higher value.")

    # results
    lines += ["Results", "-------", ""]
    summary = []
    if on_noise is None or every is None:
        summary.append("The floor does not hold at any THRESHOLD in at least one setting (the table shows which).")
    else:
        at_every = [tables[index][1][every] for index in range(len(settings))]
        summary += [
            f"On noise alone the floor holds from THRESHOLD {hexa(on_noise)} up in every setting seeded on",
            f"noise, and from {hexa(every)} up in every setting, the two seeded on silence included. At",
            f"{hexa(every)} the hit rate lies between {100 * min(entry['late_hit_rate'] for entry in at_every):.1f}% and",
            f"{100 * max(entry['late_hit_rate'] for entry in at_every):.1f}%, and the median settled floor between",
            f"{min(entry['median'] for entry in at_every):.2f} and {max(entry['median'] for entry in at_every):.2f} of the mean P.",
        ]
    lines += paragraph(*summary, f"The run that made these figures (``{command}``, {args.jobs} processes)",
                       f"took {seconds:.0f} s of wall time.")

    rows = []
    for index, ((_, noise, shift, alpha, seeded), result, (mean, table)) in enumerate(
            zip(settings, recorded, tables)):
        at = table.get(lowest[index])
        rows.append([short[index], noise_name(noise), str(shift), str(alpha),
                     "silence" if seeded else "noise", f"{mean:,.1f}", str(result["clips"]),
                     hexa(lowest[index]), f"{100 * at['late_hit_rate']:.1f}" if at else "-",
                     f"{at['median']:.2f}" if at else "-"])
    lines += rst_table(["setting", "noise", "SHIFT", "ALPHA", "seeded on", "mean P", "clipped",
                        "lowest", "hits (%)", "floor"], rows)
    lines += [""]
    lines += paragraph(
        "Clipped counts the correlations that saturated anywhere in the partitions. The last",
        "two columns give the hit rate and the median settled floor at the lowest THRESHOLD.",
        "The hit rate is the fraction of the correlations that hit over the second half of",
        "every run, the span of the settled floor, over every beam and run (percent). The last",
        "column gives exp(-cx) for exponential P:")

    rows = [[hexa(threshold)] + [f"{100 * table[threshold]['late_hit_rate']:.1f}" for _, table in tables]
            + [f"{100 * exponential(threshold)[1]:.1f}"] for threshold in TABLE_THRESHOLDS]
    lines += rst_table(["THRESHOLD"] + short + ["exp."], rows)
    lines += [""]
    lines += paragraph(
        "The settled floor as a fraction of the mean P is given as the median over beams and",
        "runs with the lowest in parentheses. A star marks a THRESHOLD at which the floor does",
        "not hold, and the last column gives the root x for exponential P:")
    rows = []
    for threshold in TABLE_THRESHOLDS:
        row = [hexa(threshold)]
        for _, table in tables:
            entry = table[threshold]
            row.append(f"{entry['median']:.2f} ({entry['lowest']:.2f}){'' if entry['holds'] else ' *'}")
        rows.append(row + [f"{exponential(threshold)[0]:.2f}"])
    lines += rst_table(["THRESHOLD"] + short + ["exp."], rows)
    lines += [""]

    # settling
    lines += ["Settling", "--------", ""]
    named = []
    if at_alpha6 in settle_thresholds:
        named.append(f"{hexa(at_alpha6)} (the lowest at which the floor holds in every setting at ALPHA {SETTLE_ALPHA})")
    if noisy_alpha6 in settle_thresholds and noisy_alpha6 != at_alpha6:
        named.append(f"{hexa(noisy_alpha6)} (the lowest for the settings seeded on noise at ALPHA {SETTLE_ALPHA})")
    lines += paragraph(
        "We measure how many correlations of a beam the floor takes to follow a change of the",
        f"noise at SHIFT {SETTLE_SHIFT} and ALPHA {SETTLE_ALPHA}, at THRESHOLD",
        ", ".join(["0xFF", "0x40"] + named[:-1]) + " and " + named[-1] + "." if named else "0xFF and 0x40.",
        "Each run starts with a SHIFT write and changes the noise of every beam at one sample,",
        "with no restart. A floor seeded on silence meets the new noise in the first correlation",
        f"after seeding, and one seeded on noise after {SETTLE_BEFORE:,} correlations, long after it has",
        f"settled. The runs go on for {SETTLE_AFTER:,} correlations of every beam after the change, and",
        f"each change has {args.settle_runs} runs, so every figure comes from {4 * args.settle_runs} beams.",
        f"The largest noise, -{FULL_SCALE} to {FULL_SCALE - 1}, is the full scale of the 12-bit samples.")
    clipped = sum(result["clips"] for result in transitions)
    lines += paragraph(
        f"The model runs at THRESHOLD 0x{SETTLE_MODEL_THRESHOLD:02X}, and the run fails unless the",
        "replay gives its hit and floor on every correlation, as in the method above. The figures",
        "at the other values are replays of the same recorded P, which are exact because P does",
        f"not depend on the floor. {'No' if clipped == 0 else clipped} correlations of these runs saturated.")
    lines += paragraph(
        f"The settled level is the mean floor over the last {SETTLE_AFTER // 2:,} correlations of the",
        "runs, over every beam and run of one change and THRESHOLD. A rise has settled at the",
        f"first correlation whose floor is at least {RISE_LEVEL} of that level, and a fall at the first",
        f"at or below {FALL_LEVEL} of it. We count correlations from the change, the first that takes",
        "a sample of the new noise being 1, so the counts include the correlation window. P of a",
        f"rise from silence stays 0 for the first {LAG} correlations, until the lag reaches the",
        f"noise, and only from correlation {WINDOW + 1} on do the correlations take the new noise",
        "alone. The table gives min / median / max over the beams and runs, and \"never\" where a",
        f"beam did not get there within the run or where the settled level stayed below {HOLD_RATIO} of",
        "the mean P:")
    rows = []
    for (before, after), figures in zip(TRANSITIONS, settling):
        any_figure = figures[settle_thresholds[0]]
        rows.append([noise_name(before), noise_name(after), f"{any_figure['mean']:,.1f}"]
                    + [cell(figures[threshold]["counts"]) for threshold in settle_thresholds])
    lines += rst_table(["from", "to", "mean P after"] + [hexa(threshold) for threshold in settle_thresholds], rows)
    lines += [""]

    rises = [figures for (before, after), figures in zip(TRANSITIONS, settling) if after > before]
    falls = [figures for (before, after), figures in zip(TRANSITIONS, settling) if after < before]
    top = settle_thresholds[0]
    rise_counts = [count for figures in rises for count in figures[top]["counts"]]
    fall_counts = [count for figures in falls for count in figures[top]["counts"]]
    slow = sum(1 for count in rise_counts if count is None or count > 400)
    ordered = sorted(rise_counts, key=lambda count: float("inf") if count is None else count)
    percentile = ordered[math.ceil(0.99 * len(ordered)) - 1]
    levels = {threshold: [figures[threshold]["level"] for figures in settling
                          if None not in figures[threshold]["counts"]] for threshold in settle_thresholds}
    trends = [figures[threshold]["trend"] for figures in settling for threshold in settle_thresholds]
    wander = [figures[top]["wander"] for figures in settling]
    lines += paragraph(
        f"At {hexa(top)} the rises settled within {spread(rise_counts)[2] or 'never'} correlations, with",
        f"medians of {min(spread(figures[top]['counts'])[1] for figures in rises)} to",
        f"{max(spread(figures[top]['counts'])[1] for figures in rises)} over the changes. 99% of the {len(rise_counts)}",
        f"rises settled within {percentile or 'never'} correlations, and {slow} took more than 400.",
        "The tail comes from the floor's own wander,",
        f"{100 * min(wander):.1f}% to {100 * max(wander):.1f}% rms of the settled level at ALPHA {SETTLE_ALPHA},",
        f"against the {100 - 100 * RISE_LEVEL:.0f}% margin of the rule. A fall is slower. The floor then",
        "lies far above P, no correlation hits, and each one takes 2^-ALPHA of the distance off,",
        f"so at {hexa(top)} the falls took {spread(fall_counts)[0]} to {spread(fall_counts)[2]} correlations and",
        "hardly depend on THRESHOLD.")
    level_text = [(f"{min(values):.2f}" if f"{min(values):.2f}" == f"{max(values):.2f}"
                   else f"{min(values):.2f} to {max(values):.2f}") + f" at {hexa(threshold)}"
                  for threshold, values in levels.items() if values]
    lines += paragraph(
        "The settled levels lie at", ", ".join(level_text[:-1]) + " and " + level_text[-1],
        "of the new mean P. Pooled over beams and runs, the floor over the last quarter of a run",
        f"is {min(trends):.3f} to {max(trends):.3f} of that over its third quarter.")

    # special cases
    lines += ["Special cases", "-------------", ""]
    weak = [index for index in noisy if tables[index][0] < 1 << settings[index][3]]
    if weak:
        names = " and ".join(short[index] for index in weak)
        means = " and ".join(f"{tables[index][0]:.2f}" for index in weak)
        lines += paragraph(
            f"In {names} the mean P ({means}) lies below 2^ALPHA = {1 << settings[weak[0]][3]}. The",
            "fraction bits keep the step (P - F)/2^ALPHA, so the floor follows such noise like any",
            "other, where an integer floor with a rounded step would stand still while P - F stays",
            "within 2^(ALPHA-1) of 0.")
    s1 = tables[0][1]
    ones = sum(1 for powers in recorded[0]["sequences"] for power in powers if power <= 1)
    rates = sorted({f"{100 * s1[threshold]['late_hit_rate']:.1f}%" for threshold in range(0x10, 0x20)}, key=float_of)
    steps = rates[0] if len(rates) == 1 else f"{rates[0]} to {rates[-1]}"
    total = sum(len(powers) for powers in recorded[0]["sequences"])
    lines += paragraph(
        f"In S1 the floor itself lies near 1, so the compare mostly takes max(int(F), 1) = 1 and",
        "hits where P > THRESHOLD/16, whatever the floor's fraction. P takes few values",
        f"({100 * ones / total:.0f}% of them are 0 or 1), so the hit rate moves in steps",
        f"({steps} from 0x10 to 0x1F, {100 * s1[0x20]['late_hit_rate']:.1f}% at 0x20 and",
        f"{100 * s1[0x40]['late_hit_rate']:.1f}% at 0x40), and the floor settles at the mean of min(P, THRESHOLD/16),",
        f"which stays above 0 at every THRESHOLD. It holds from {hexa(lowest[0])} up, and at 0xFF",
        f"{s1[0xFF]['late_hits']} of the {s1[0xFF]['late_count']:,} correlations of its second halves hit.")
    if len(noisy) > 1:
        others = [index for index in noisy if index not in weak]
        spread_low = sorted({lowest[index] for index in noisy if index != 0})
        lines += paragraph(
            "Away from S1 the boundary hardly moves with the noise, SHIFT or ALPHA. The settings",
            f"seeded on noise other than S1 hold from {' or '.join(hexa(value) for value in spread_low)}.")

    if silent:
        names = " and ".join(short[index] for index in silent)
        trap = silent[0]
        trap_table = tables[trap][1]
        lines += paragraph(
            f"In {names} the first {WINDOW + SEED_COUNT} samples of every beam are zero, so the floor is",
            "seeded at 0 before the noise starts. The compare takes a floor below 1 as 1, so the",
            "first correlations of noise hit and pull the floor toward THRESHOLD/16. Once its integer",
            "part is k, a hit pulls it toward k x THRESHOLD/16, and the floor climbs by a factor of",
            "about 1 + (THRESHOLD/16 - 1)/2^ALPHA for every hit until the noise stops hitting. A",
            "truncating step leaves the floor short of its target, so it passes k + 1 only where",
            "k x THRESHOLD > 16 (k + 1). For k = 1 that needs THRESHOLD 0x21 or more up to ALPHA 12.",
            "At 0x20 and",
            f"below the floor stays below 2 and {100 * trap_table[0x20]['late_hit_rate']:.1f}% of the correlations",
            f"of {short[trap]} hit at 0x20. The floor rises to the noise and holds from",
            (f"{hexa(lowest[trap])} up in both" if len({lowest[index] for index in silent}) == 1
             else " and ".join(f"{hexa(lowest[index])} up in {short[index]}" for index in silent)) + ",",
            "and settles where a floor seeded on noise does (at 0xFF",
            f"{trap_table[0xFF]['median']:.2f} of the mean P in {short[trap]} and {tables[2][1][0xFF]['median']:.2f} in S3).")
        shown = noisy_alpha6 in settle_thresholds and noisy_alpha6 != at_alpha6
        lines += paragraph(
            "The same limit holds for any floor whose integer part is 1 or less when the noise",
            "grows, such as that of S1's noise. At a THRESHOLD of 0x20 or less it cannot follow the",
            f"rise{f', as the {hexa(noisy_alpha6)} column of the settling table shows' if shown else ''}. A floor seeded on noise holds from",
            f"{hexa(on_noise)}, but only from {hexa(every)} up does it also follow a rise from silence or from",
            "noise as weak as S1's.")

    # check
    lines += ["Check", "-----", ""]
    silence_index = SETTINGS.index(CHECK_SETTINGS[-1])
    stuck = summarise([settled(*replay_previous(powers, 0xFF, settings[silence_index][3]))
                       for powers in recorded[silence_index]["sequences"]], tables[silence_index][0])
    drained = summarise([settled(*replay_previous(powers, 0xFF, settings[0][3], rounded=False))
                         for powers in recorded[0]["sequences"]], tables[0][0])
    lines += paragraph(
        "The earlier arithmetic moved an integer floor only on a correlation that did not hit.",
        "A low THRESHOLD then drained the floor, and a floor seeded on silence never rose, so",
        "nearly every correlation of noise hit. Replayed on the runs above at 0xFF, the earlier",
        f"rounded arithmetic leaves the floor of {short[silence_index]} at {stuck['median']:.2f} of the mean P",
        f"with {100 * stuck['late_hit_rate']:.1f}% of the correlations hitting, and the original unrounded",
        f"arithmetic leaves that of S1 at {drained['median']:.2f} with {100 * drained['late_hit_rate']:.1f}% hitting.",
        "The check keeps both failures in view.")
    lines += paragraph(
        f"The generator's check (``--check``, run in CI) records {', '.join(short[SETTINGS.index(setting)] for setting in CHECK_SETTINGS[:-1])}",
        f"and {short[SETTINGS.index(CHECK_SETTINGS[-1])]} for {CHECK_RUNS} runs of {CHECK_LENGTH:,} correlations per beam,",
        "and fails unless all of the following are met:")
    lines += [
        "* the replay gives the model's hit and floor on every correlation,",
        "* at THRESHOLD 0xFF the original arithmetic (an integer floor that only a correlation",
        "  without a hit moves, by an unrounded step, and a compare with F itself) drains S1's",
        "  floor to 0, and more than half of the correlations of its second half hit,",
        "* at 0xFF the earlier arithmetic (the same with rounded steps and max(F, 1) in the",
        "  compare) lets more than half of the correlations of S8's second half hit,",
        "* at 0xFF the present arithmetic holds S1's and S8's floors with at most 1% of the",
        f"  correlations hitting, and S8's floor reaches {RISE_LEVEL} of its settled level in every beam,",
        f"* S8's floor does not hold at 0x{TRAP:02X}, where more than half of its correlations hit, and",
        f"  holds at 0x{TRAP + 1:02X},",
        f"* S3's floor does not hold at 0x{CHECK_LOW:02X}, and holds at 0x{CHECK_HIGH:02X} with at most 5% hitting.",
        "",
    ]
    with open(DOC, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="short run with pass or fail checks, no table")
    parser.add_argument("--model", help="framed model file to use instead of patching model/")
    parser.add_argument("--runs", type=int, default=8)
    parser.add_argument("--length", type=int, default=16000, help="correlations per beam and run")
    parser.add_argument("--settle-runs", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count()))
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

            # transitions last, so the long setting runs start first
            jobs = [setting_job(path, setting, args.runs, args.length, 1000 + index)
                    for index, setting in enumerate(SETTINGS)]
            jobs += [transition_job(path, transition, args.settle_runs, 2000 + index)
                     for index, transition in enumerate(TRANSITIONS)]
            names = [setting[0] for setting in SETTINGS]
            names += [f"{noise_name(before)} to {noise_name(after)}" for before, after in TRANSITIONS]
            try:
                recorded = record_all(pool, jobs, names)
            except RuntimeError as error:
                sys.exit(f"FLOOR-THRESHOLD FAIL {error}")
            tables = replay_all(pool, SETTINGS, recorded[:len(SETTINGS)], list(THRESHOLDS))
            lowest = [lowest_holding(table) for _, table in tables]
            settle_thresholds = [0xFF, 0x40]
            for silent in (True, False):
                found = highest([lowest[index] for index, setting in enumerate(SETTINGS)
                                 if setting[3] == SETTLE_ALPHA and (silent or not setting[4])])
                if found is not None and found not in settle_thresholds:
                    settle_thresholds.append(found)
            settling = settle_all(pool, recorded[len(SETTINGS):], settle_thresholds)

    command = "python3 scripts/floor_threshold.py"
    if args.runs != 8 or args.length != 16000 or args.settle_runs != 16:
        command += f" --runs {args.runs} --length {args.length} --settle-runs {args.settle_runs}"
    write_doc(recorded, tables, settling, settle_thresholds, args, command, time.monotonic() - start)
    print(f"wrote {os.path.relpath(DOC, ROOT)} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
