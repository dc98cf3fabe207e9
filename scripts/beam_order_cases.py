#!/usr/bin/env python3
"""Writes one case of the beam_order bench: lockstep samples with a random beam
tag each, and what the reference model gives for them.

Usage: scripts/beam_order_cases.py MODEL_DIR OUT --seed N --spacing 2|23|4 --lanes 2|4 [--distinct]

MODEL_DIR holds the release's compass_model.py (the model folder of a source
tree), OUT the folder to write. Spacing 23 draws 2 or 3 cycles for every sample.
With --distinct no sample has the beam of the one before it.
"""
import argparse
import importlib.util
import math
import os
import random
import sys

LAG = 64
SHIFT = 18
THRESHOLD = 0x40
ALPHA = 6
NOISE_LOW = -300                # uniform integers NOISE_LOW .. NOISE_HIGH - 1 per component
NOISE_HIGH = 300
TRAFFIC_CYCLES = 150000
PREAMBLES = 4
AMPLITUDE_LOW = 500.0
AMPLITUDE_HIGH = 800.0
HAZARD_SPACING = 4              # same-beam samples closer than this meet the floor hazard
SEED_CORRELATIONS = 16

# params.hex word order, shared with tb/directed/beam_order_tb.sv
PARAM_NAMES = [
    "samples", "records", "bsel", "lanes",
    "lag", "shift", "threshold", "alpha", "ctrl",
    "coeff0", "coeff1", "coeff2", "coeff3", "coeff4", "coeff5", "coeff6", "coeff7",
    "corr_count0", "corr_count1", "corr_count2", "corr_count3",
    "overrun", "det_ignored", "drop_det", "align_err", "correlations",
]


def fail(text):
    print(f"BEAM-ORDER-CASES FAIL {text}")
    sys.exit(1)


def load_model(folder):
    path = os.path.join(folder, "compass_model.py")
    if not os.path.isfile(path):
        fail(f"no model {path}")
    spec = importlib.util.spec_from_file_location("compass_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def spacing_draw(rng, spacing):
    if spacing == 23:
        return rng.choice((2, 3))
    return spacing


def main():
    parser = argparse.ArgumentParser(description="Write one case of the beam_order bench.")
    parser.add_argument("model_dir")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--spacing", type=int, choices=(2, 23, 4), required=True)
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True)
    parser.add_argument("--distinct", action="store_true", help="never the beam of the sample before")
    parser.add_argument("--cycles", type=int, default=TRAFFIC_CYCLES)
    parser.add_argument("--bad-expectation", action="store_true",
                        help="change one expected DET record, beam select, correlation and CORR_COUNT0")
    args = parser.parse_args()

    model = load_model(args.model_dir)
    rng = random.Random(args.seed * 1000 + args.spacing * 10 + args.lanes + 500 * args.distinct)
    interval = {2: 4, 4: 2}[args.lanes]
    closest = 2 if args.spacing == 23 else args.spacing
    if closest < interval:
        fail(f"spacing {args.spacing} is closer than K = {interval} of N_LANES {args.lanes}")

    # CONFIGURATION
    regs = model.REGISTERS
    codes = model.preamble_codes(args.seed)
    coeff = model.coeff_words_for(codes, LAG)
    top = model.Top(n_lanes=args.lanes, cycles_per_push=interval)
    top.write(regs["LAG"], LAG)
    top.write(regs["SHIFT"], SHIFT)
    for index, word in enumerate(coeff):
        top.write(regs[f"COEFF{index}"], word)
    top.write(regs["THRESHOLD"], THRESHOLD)
    top.write(regs["ALPHA"], ALPHA)
    top.write(regs["CTRL"], model.CTRL_SEARCH_EN)

    # SPACINGS AND BEAMS
    spacings = []
    total = 0
    while True:
        step = spacing_draw(rng, args.spacing)
        if total + step > args.cycles:
            break
        spacings.append(step)
        total += step
    beams = []
    for _ in spacings:
        beam = rng.randrange(4)
        while args.distinct and beams and beam == beams[-1]:
            beam = rng.randrange(4)
        beams.append(beam)

    # PREAMBLES
    # The samples after the first 8 x 207 (twice what the four beams take on
    # average to warm up and seed) are split into one span per preamble. Each
    # preamble takes the next 128 samples of a random beam from a random start in
    # its span, early enough that it and its search end inside the span.
    first = 8 * (LAG + 127 + SEED_CORRELATIONS)
    span = (len(spacings) - first) // PREAMBLES
    if span < 4 * 128 * 4:
        fail(f"{len(spacings)} samples are too few for {PREAMBLES} preambles")
    plans = []
    for number in range(PREAMBLES):
        at = first + number * span + rng.randrange(span - 4 * 128 * 2)
        plans.append((at, rng.randrange(4), rng.uniform(AMPLITUDE_LOW, AMPLITUDE_HIGH)))
    turns = [rng.random() for _ in range(4)]

    # SAMPLES AND THE MODEL
    count = [0] * 4
    active = {}
    preambles = []
    samples = []
    correlations = []
    records = []
    bsel = []
    detections = 0
    hazard_pairs = 0
    hazard_after_hit = 0
    previous = None
    for index, (step, beam) in enumerate(zip(spacings, beams)):
        for at, pre_beam, amplitude in plans:
            if at == index and pre_beam not in active:
                active[pre_beam] = (count[pre_beam], amplitude)
                preambles.append((pre_beam, count[pre_beam], amplitude, index))
        n = count[beam]
        words = []
        for subarray in range(4):
            i_value = rng.randrange(NOISE_LOW, NOISE_HIGH)
            q_value = rng.randrange(NOISE_LOW, NOISE_HIGH)
            if beam in active:
                start, amplitude = active[beam]
                angle = 2 * math.pi * (turns[subarray] + 0.25 * codes[n - start])
                i_value += model.round_half_up(amplitude * math.cos(angle))
                q_value += model.round_half_up(amplitude * math.sin(angle))
            words.append(model.pack_iq(model.clip12(i_value), model.clip12(q_value)))
        if beam in active and n == active[beam][0] + 127:
            del active[beam]
        count[beam] = n + 1

        judged = top.corr_count[beam] >= SEED_CORRELATIONS
        if previous is not None and previous[0] == beam and step < HAZARD_SPACING and previous[1] and judged:
            hazard_pairs += 1
            hazard_after_hit += previous[2]
        samples.append((step, beam, words))
        for event in top.push_samples(beam, words, step):
            if event[0] == "record":
                records.append((index, event[1]))
            elif event[0] == "bsel":
                bsel.append((index, event[1]))
            elif event[0] == "detect":
                detections += 1
        combined = top.last_combined
        if combined is not None:
            correlations.append(combined[:3])
        previous = (beam, combined is not None, bool(combined and combined[4]))

    # A WRONG EXPECTATION
    # Only for the bench's own check: the comparison must fail on it.
    if args.bad_expectation:
        dets = [i for i, (_, word) in enumerate(records) if (word >> 60) == model.RECORD_DET]
        if not dets or not bsel:
            fail("no detection to change")
        index, word = records[dets[len(dets) // 2]]
        records[dets[len(dets) // 2]] = (index, word ^ 1)
        index, beam = bsel[len(bsel) // 2]
        bsel[len(bsel) // 2] = (index, beam ^ 1)
        beam, c_i, c_q = correlations[len(correlations) // 2]
        correlations[len(correlations) // 2] = (beam, c_i + 1, c_q)

    # FILES
    params = {
        "samples": len(samples), "records": len(records), "bsel": len(bsel), "lanes": args.lanes,
        "lag": LAG, "shift": SHIFT, "threshold": THRESHOLD, "alpha": ALPHA, "ctrl": model.CTRL_SEARCH_EN,
        "overrun": top.read(regs["OVERRUN"]), "det_ignored": top.read(regs["DET_IGNORED"]),
        "drop_det": top.read(regs["DROP_DET"]), "align_err": int(top.align_err), "correlations": len(correlations),
    }
    for number, word in enumerate(coeff):
        params[f"coeff{number}"] = word
    for beam in range(4):
        params[f"corr_count{beam}"] = top.read(regs[f"CORR_COUNT{beam}"])
    if args.bad_expectation:
        params["corr_count0"] += 1

    os.makedirs(args.out, exist_ok=True)
    note = "// Generated by scripts/beam_order_cases.py from the reference model.\n"
    with open(os.path.join(args.out, "params.hex"), "w") as handle:
        handle.write(note)
        for name in PARAM_NAMES:
            handle.write(f"{params[name] & 0xFFFFFFFF:08x}  // {name}\n")
    with open(os.path.join(args.out, "samples.hex"), "w") as handle:
        handle.write(note)
        for step, beam, words in samples:
            handle.write(f"{step:02x}_{beam:02x}_" + "_".join(f"{word:06x}" for word in reversed(words)) + "\n")
    with open(os.path.join(args.out, "corr.hex"), "w") as handle:
        handle.write(note)
        for beam, c_i, c_q in correlations:
            handle.write(f"{beam:x}_{c_i & 0xFFFFF:05x}_{c_q & 0xFFFFF:05x}\n")
    with open(os.path.join(args.out, "records.hex"), "w") as handle:
        handle.write(note)
        for index, word in records:
            handle.write(f"{index:08x}_{word:016x}\n")
    with open(os.path.join(args.out, "bsel.hex"), "w") as handle:
        handle.write(note)
        for index, beam in bsel:
            handle.write(f"{index:08x}_{beam:02x}\n")

    # SUMMARY
    kinds = {}
    for _, word in records:
        kinds[word >> 60] = kinds.get(word >> 60, 0) + 1
    lines = [
        f"case seed {args.seed}, spacing {'2 or 3' if args.spacing == 23 else args.spacing}, N_LANES {args.lanes}, "
        f"{'no beam twice in a row' if args.distinct else 'random beams'}: "
        f"{len(samples)} samples in {total} cycles, correlations {sum(top.corr_count)}",
        f"case same-beam pairs under {HAZARD_SPACING} cycles apart after seeding: {hazard_pairs}, "
        f"{hazard_after_hit} of them after a hit",
        f"case expected: {detections} detections, {len(bsel)} beam selections, DET records {kinds.get(1, 0)}, "
        f"other records {len(records) - kinds.get(1, 0)}, DET_IGNORED {params['det_ignored']}, "
        f"OVERRUN {params['overrun']}",
    ]
    missed = 0
    for pre_beam, start, amplitude, index in preambles:
        peak = (start + 127) & 0xFFFF
        found = [word for _, word in records
                 if word >> 60 == model.RECORD_DET and (word >> 58) & 3 == pre_beam and word & 0xFFFF == peak]
        power = f"detected with P {(found[0] >> 16) & 0xFFFFFFFF}" if found else "NOT DETECTED"
        missed += not found
        lines.append(f"case preamble on beam {pre_beam} from n {start} (sample {index}), amplitude {amplitude:.0f}, "
                     f"{power}")
    if args.bad_expectation:
        lines.append("case one expected DET record, beam select, correlation and CORR_COUNT0 changed on purpose")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed or len(preambles) != PREAMBLES:
        fail(f"{len(preambles)} preambles placed, {missed} of them not detected by the model")


if __name__ == "__main__":
    main()
