#!/usr/bin/env python3
import math
import os
import random
import statistics
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import compass_model as model
import gen_phasor_rom

UNITY = model.PHASOR_TABLE[0]


def reference_correlation(samples, phasors, lag, shift, codes):
    """Unsaturated T_0 of one beam written straight from the equations."""
    x = []
    for word, phase_word in zip(samples, phasors):
        s = complex(*model.unpack_iq(word))
        p = complex(*model.unpack_iq(phase_word))
        product = s * p
        x.append(complex((int(product.real) + 128) // 256, (int(product.imag) + 128) // 256))
    d = []
    for n, value in enumerate(x):
        older = x[n - lag] if n >= lag else 0j
        v = value * older.conjugate()
        bias = 2 ** (shift - 1) if shift else 0
        d.append(complex((int(v.real) + bias) // 2 ** shift, (int(v.imag) + bias) // 2 ** shift))
    out = []
    for n in range(len(d)):
        total = 0j
        for k in range(min(128, n + 1)):
            total += d[n - k] * (1j ** codes[k])
        out.append((int(total.real), int(total.imag)))
    return out


def frequency_hz(top):
    """Oscillator frequency in Hz with its fraction."""
    return (model.to_signed(top.freq, 24) + top.freq_fraction / 2 ** 24) * model.CLK_HZ / 2 ** 24


def run_beam(partition, beam, samples, phasors=None):
    """Push one beam's samples; return the outputs indexed by n."""
    phasors = phasors or [UNITY] * len(samples)
    return [partition.push(beam, s, p) for s, p in zip(samples, phasors)]


# PRIMITIVES

class Primitives(unittest.TestCase):

    def test_phasor_table(self):
        self.assertEqual(model.unpack_iq(model.phasor(0)), (2047, 0))
        self.assertEqual(model.unpack_iq(model.phasor(64)), (0, -2047))
        self.assertEqual(model.unpack_iq(model.phasor(128)), (-2047, 0))
        self.assertEqual(model.unpack_iq(model.phasor(192)), (0, 2047))
        self.assertEqual(model.unpack_iq(model.phasor(32)), (1447, -1447))
        for angle in range(256):
            i, q = model.unpack_iq(model.phasor(angle))
            self.assertLessEqual(max(abs(i), abs(q)), 2047)

    def test_rom_file_matches_generator(self):
        path = os.path.join(HERE, "..", "rtl", "phasor_rom.sv")
        with open(path) as handle:
            self.assertEqual(handle.read(), gen_phasor_rom.rom_text())

    def test_derotate_rounding(self):
        sample = model.pack_iq(100, -50)
        self.assertEqual(model.derotate(sample, UNITY), (800, -400))
        self.assertEqual(model.derotate(sample, model.phasor(64)), (-400, -800))
        corner = model.pack_iq(-2048, -2048)
        self.assertEqual(model.derotate(corner, model.pack_iq(2047, -2047)), (-32752, 0))

    def test_sat16_and_rot(self):
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)
        self.assertEqual(model.sat16(-32768), -32768)
        self.assertEqual([model.rot(code, 3, 5) for code in range(4)],
                         [(3, 5), (-5, 3), (-3, -5), (5, -3)])

    def test_code_packing(self):
        codes = model.preamble_codes(11)
        words = model.pre_words(codes)
        self.assertEqual(model.unpack_codes(words), codes)
        self.assertEqual(words[0] & 3, codes[0])
        self.assertEqual((words[7] >> 30) & 3, codes[127])

    def test_frequency_units(self):
        self.assertEqual(model.hz_to_nco(model.BEAM_RATE_HZ / 16), 1 << 16)
        self.assertEqual(model.hz_to_nco(-model.BEAM_RATE_HZ / 16), -(1 << 16))
        self.assertAlmostEqual(model.nco_to_hz((-(1 << 16)) & model.MASK24), -model.BEAM_RATE_HZ / 16)


# PARTITION

class PartitionModel(unittest.TestCase):

    def check_against_reference(self, lag, n_lanes, seed):
        rng = random.Random(seed)
        codes = [rng.randrange(4) for _ in range(128)]
        shift = 15
        samples = [model.noise_iq(rng, 300) for _ in range(lag + 300)]
        phasors = [model.phasor(rng.randrange(256)) for _ in samples]
        partition = model.Partition(n_lanes)
        partition.configure(lag=lag, shift=shift, coeff_words=model.pack_codes(codes))
        outputs = run_beam(partition, 3, samples, phasors)
        expected = reference_correlation(samples, phasors, lag, shift, codes)
        checked = 0
        for n, out in enumerate(outputs):
            if n < lag + 127:
                self.assertIsNone(out)
                continue
            self.assertEqual(out, (3, expected[n][0], expected[n][1], False), f"n={n}")
            checked += 1
        self.assertEqual(checked, 300 - 127)
        self.assertGreater(max(abs(value) for pair in expected for value in pair), 4000)

    def test_lag_1_matches_reference(self):
        self.check_against_reference(1, 2, 21)

    def test_lag_64_matches_reference(self):
        self.check_against_reference(64, 2, 22)

    def test_four_lanes_match_reference(self):
        self.check_against_reference(64, 4, 23)

    def test_one_lane_matches_reference(self):
        self.check_against_reference(7, 1, 24)

    def test_warm_up_and_beams_are_independent(self):
        partition = model.Partition()
        partition.configure(lag=5)
        first = {}
        for step in range(4 * 140):
            beam = step % 4
            if beam == 2 and step > 4 * 100:
                continue
            out = partition.push(beam, model.pack_iq(10, 10), UNITY)
            if out is not None and beam not in first:
                first[beam] = partition.count[beam] - 1
        self.assertEqual(first[0], 132)
        self.assertEqual(first[1], 132)
        self.assertEqual(first[3], 132)
        self.assertNotIn(2, first)

    def test_illegal_lag_restarts_nothing(self):
        partition = model.Partition()
        for _ in range(20):
            partition.push(0, model.pack_iq(1, 1), UNITY)
        for value in (0, 65, 127, 0x80, 0x141):
            self.assertFalse(partition.cfg_write(0, value))
            self.assertEqual(partition.lag, 16)
            self.assertEqual(partition.count[0], 20)
        self.assertTrue(partition.cfg_write(0, 64))
        self.assertEqual(partition.count[0], 0)
        self.assertTrue(partition.cfg_write(0, 0x101))
        self.assertEqual(partition.lag, 1)
        partition.push(0, model.pack_iq(1, 1), UNITY)
        self.assertTrue(partition.cfg_write(1, 3))
        self.assertEqual(partition.count[0], 0)

    def test_restart_clears_history(self):
        rng = random.Random(5)
        codes = [rng.randrange(4) for _ in range(128)]
        words = model.pack_codes(codes)
        samples = [model.noise_iq(rng, 300) for _ in range(250)]
        dirty = model.Partition()
        dirty.configure(lag=9, shift=12, coeff_words=words)
        run_beam(dirty, 1, [model.noise_iq(rng, 2000) for _ in range(90)])
        dirty.configure(shift=12)
        clean = model.Partition()
        clean.configure(lag=9, shift=12, coeff_words=words)
        self.assertEqual(run_beam(dirty, 1, samples), run_beam(clean, 1, samples))

    def test_clean_preamble_peaks_real_and_positive(self):
        amplitude = 1000
        lag = 16
        codes = model.preamble_codes(3)
        symbols = [model.pack_iq(*model.rot(code, amplitude, 0)) for code in codes]
        partition = model.Partition()
        partition.configure(lag=lag, shift=18, coeff_words=model.coeff_words_for(codes, lag))
        outputs = run_beam(partition, 0, [0] * 300 + symbols + [0] * 20)
        x = (amplitude * 2047 + 128) >> 8
        d = (x * x + (1 << 17)) >> 18
        self.assertEqual(outputs[427], (0, (128 - lag) * d, 0, False))
        peak = max(range(len(outputs)), key=lambda n: outputs[n] and abs(outputs[n][1]) + abs(outputs[n][2]) or 0)
        self.assertEqual(peak, 427)

    def test_preamble_with_offset_found_on_its_beam(self):
        rng = random.Random(8)
        codes = model.preamble_codes(4)
        lag = 32
        start = 260
        partition = model.Partition()
        partition.configure(lag=lag, shift=17, coeff_words=model.coeff_words_for(codes, lag))
        preamble = model.tone_preamble(codes, 900, 41e3, 1.2)
        best = (0, None, None)
        for n in range(start + 160):
            for beam in range(4):
                if beam == 2 and start <= n < start + 128:
                    word = model.sum_clip(preamble[n - start], model.noise_complex(rng, 150))
                else:
                    word = model.noise_iq(rng, 150)
                out = partition.push(beam, word, UNITY)
                if out is not None:
                    power = out[1] ** 2 + out[2] ** 2
                    if power > best[0]:
                        best = (power, beam, n)
        self.assertEqual(best[1:], (2, start + 127))

    def test_full_scale_with_small_shift_saturates(self):
        partition = model.Partition()
        partition.configure(lag=1, shift=0)
        outputs = run_beam(partition, 0, [model.pack_iq(2047, 2047)] * 140)
        self.assertEqual(outputs[128], (0, 32767, 0, True))
        clips = [n for n, out in enumerate(outputs) if out and out[3]]
        self.assertEqual(clips, list(range(128, 140)))

    def test_product_clip_alone_sets_the_flag(self):
        cancelling = model.pack_codes([2 * (k % 2) for k in range(128)])
        in_phase = [model.pack_iq(2047, 2047)] * 140
        quadrature = [model.pack_iq(*model.rot(n % 4, 2047, 0)) for n in range(140)]
        for samples in (in_phase, quadrature):
            partition = model.Partition()
            partition.configure(lag=1, shift=0, coeff_words=cancelling)
            outputs = run_beam(partition, 0, samples)
            self.assertEqual(outputs[128], (0, 0, 0, True))

    def test_partial_sum_clip_alone_sets_the_flag(self):
        d = (16368 * 16368 + 8192) >> 14
        self.assertLess(d, 32768)
        self.assertGreater(128 * d, 32767)
        in_phase = [model.pack_iq(2047, 0)] * 140
        quadrature = [model.pack_iq(*model.rot(n % 4, 2047, 0)) for n in range(140)]
        for samples, expected in ((in_phase, (0, 32767, 0, True)), (quadrature, (0, 0, 32767, True))):
            partition = model.Partition()
            partition.configure(lag=1, shift=14)
            outputs = run_beam(partition, 0, samples)
            self.assertEqual(outputs[128], expected)
            self.assertEqual(outputs[127], None)

    def test_full_scale_noise_clips_only_with_small_shift(self):
        rng = random.Random(9)
        samples = [model.noise_iq(rng, 2047) for _ in range(400)]
        codes = [rng.randrange(4) for _ in range(128)]
        counts = {}
        for shift in (10, 22):
            partition = model.Partition()
            partition.configure(lag=4, shift=shift, coeff_words=model.pack_codes(codes))
            counts[shift] = sum(1 for out in run_beam(partition, 0, samples) if out and out[3])
        self.assertGreater(counts[10], 200)
        self.assertEqual(counts[22], 0)


# REFINEMENT

class Refinement(unittest.TestCase):

    def test_cordic_against_atan2(self):
        # 15 rounded constants and the last residual bound the error to a few LSB on large vectors
        rng = random.Random(12)
        for _ in range(3000):
            magnitude = 2 ** rng.uniform(20, 38)
            angle = rng.uniform(-math.pi, math.pi)
            i = int(magnitude * math.cos(angle))
            q = int(magnitude * math.sin(angle))
            expected = math.atan2(q, i) * 65536 / (2 * math.pi)
            error = (model.cordic_angle(i, q) - expected + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 6, (i, q))

    def test_cordic_quadrants(self):
        self.assertEqual(model.cordic_angle(0, 1 << 30) >> 4, 16384 >> 4)
        self.assertEqual((model.cordic_angle(-(1 << 30), 0) & 0xFFFF) >> 4, 32768 >> 4)
        self.assertLess(abs(model.cordic_angle(1 << 30, 0)), 4)

    def test_clean_tone_refines_within_120_hz(self):
        # 8 angles x 4 LSB of CORDIC error x 0.444 NCO units x 8.34 Hz is about 120 Hz
        codes = model.preamble_codes(5)
        words = model.pre_words(codes)
        for offset in (-68e3, -25e3, 0.0, 3e3, 47e3, 68e3):
            captured = [[model.to_iq24(v) for v in model.tone_preamble(codes, 1500, offset, 0.7 * k)]
                        for k in range(4)]
            f_est, total = model.refine(captured, words)
            self.assertLess(abs(model.nco_to_hz(f_est) - offset), 120, offset)
            self.assertEqual(f_est, (total * 455 + 512) >> 10)

    def test_noisy_tone_refines_within_4_khz(self):
        # SNR 12.5 over 4 x 128 samples gives about 0.8 kHz rms, so 4 kHz is five sigma
        rng = random.Random(13)
        codes = model.preamble_codes(6)
        words = model.pre_words(codes)
        for _ in range(10):
            offset = rng.uniform(-60e3, 60e3)
            captured = [[model.sum_clip(v, model.noise_complex(rng, 200))
                         for v in model.tone_preamble(codes, 1000, offset, rng.uniform(0, 6.3))]
                        for _ in range(4)]
            f_est, _ = model.refine(captured, words)
            self.assertLess(abs(model.nco_to_hz(f_est) - offset), 4000, offset)

    def test_wrong_preamble_codes_give_no_estimate(self):
        codes = model.preamble_codes(5)
        captured = [[model.to_iq24(v) for v in model.tone_preamble(codes, 1500, 20e3)] for _ in range(4)]
        _, _, right, _ = model.refine_detail(captured, model.pre_words(codes))
        _, _, wrong, _ = model.refine_detail(captured, model.pre_words(model.preamble_codes(6)))
        self.assertGreater(abs(complex(*right[0])), 10 * abs(complex(*wrong[0])))


# TOP

REG = model.REGISTERS
LAG = 16
FRAME = 320
FIRST = 300
OFFSET_HZ = 25e3
NOISE = 300


def configured_top(codes, ctrl, refine_delay=0):
    """Top set up for the preamble codes at LAG 16, SHIFT 16 and the highest threshold."""
    top = model.Top(refine_delay=refine_delay)
    top.write(REG["LAG"], LAG)
    top.write(REG["SHIFT"], 16)
    for index, word in enumerate(model.coeff_words_for(codes, LAG)):
        top.write(REG["COEFF0"] + index, word)
    for index, word in enumerate(model.pre_words(codes)):
        top.write(REG["PRE0"] + index, word)
    top.write(REG["THRESHOLD"], 0xFF)
    top.write(REG["CAP_DELAY"], FRAME - 127)
    top.write(REG["CTRL"], ctrl)
    return top


def run_frames(top, codes, length, amplitudes, seed, beam=2, hook=None):
    """Four beams of noise with preamble frames every FRAME samples on one beam.

    Returns the events as (n, beam, event) and the words sent, sent[beam][n][subarray].
    """
    rng = random.Random(seed)
    frames = {}
    for number, amplitude in enumerate(amplitudes):
        start = FIRST + number * FRAME
        frames[start] = [model.tone_preamble(codes, amplitude, OFFSET_HZ, 0.4 + subarray, start=start)
                         for subarray in range(4)]
    log = []
    sent = [[] for _ in range(4)]
    for n in range(length):
        for lane in range(4):
            words = []
            for subarray in range(4):
                value = model.noise_complex(rng, NOISE)
                for start, preamble in frames.items():
                    if lane == beam and start <= n < start + 128:
                        value += preamble[subarray][n - start]
                words.append(model.to_iq24(value))
            sent[lane].append(words)
            if hook:
                hook(top, n, lane)
            for event in top.push_samples(lane, words):
                log.append((n, lane, event))
    return log, sent


def kinds(log, kind):
    return [entry for entry in log if entry[2][0] == kind]


def records(log):
    return [model.decode_record(entry[2][1]) for entry in kinds(log, "record")]


class TopModel(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.codes = model.preamble_codes(7)
        cls.top = configured_top(cls.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        cls.log, cls.sent = run_frames(cls.top, cls.codes, FIRST + FRAME + 300, [400, 1200], seed=2)

    def test_register_reset_values(self):
        top = model.Top()
        expected = {"ID": 0xC0A50002, "CTRL": 0, "LAG": 16, "SHIFT": 8, "THRESHOLD": 0x40, "ALPHA": 6,
                    "CAP_DELAY": 0x1000, "LOOP_GAIN": 0x0108, "REPORT_DIV": 16, "STATUS": 0,
                    "NCO_FREQ": 0, "NCO_RATE": 0, "COEFF3": 0, "PRE7": 0, "CORR_COUNT2": 0}
        for name, value in expected.items():
            self.assertEqual(top.read(REG[name]), value, name)
        self.assertEqual(top.read(0x22), 0)
        self.assertEqual(top.read(0xFF), 0)

    def test_register_fields_and_lag_rule(self):
        top = model.Top()
        top.write(REG["LOOP_GAIN"], 0xFFFFFFFF)
        self.assertEqual(top.read(REG["LOOP_GAIN"]), 0x1F1F)
        top.write(REG["SHIFT"], 0x25)
        self.assertEqual(top.read(REG["SHIFT"]), 5)
        self.assertEqual(top.partitions[3].shift, 5)
        for value in (0, 65, 0x80, 0x141):
            top.write(REG["LAG"], value)
            self.assertEqual(top.read(REG["LAG"]), 16)
        top.write(REG["LAG"], 0x140)
        self.assertEqual(top.read(REG["LAG"]), 64)
        self.assertEqual([p.lag for p in top.partitions], [64] * 4)
        top.write(REG["ID"], 0)
        self.assertEqual(top.read(REG["ID"]), 0xC0A50002)
        top.write(REG["NCO_FREQ"], 0x1234567)
        self.assertEqual(top.read(REG["NCO_FREQ"]), 0x234567)

    def test_phasor_is_unity_while_the_oscillator_is_idle(self):
        top = model.Top()
        for n in range(50):
            top.push_samples(n % 4, [0] * 4)
        self.assertEqual(top.current_phasor(), model.pack_iq(2047, 0))
        top.write(REG["NCO_FREQ"], 0x100)
        phase = top.phase
        top.push_samples(0, [0] * 4)
        self.assertEqual(top.phase, phase + 4 * (0x100 << 8))

    def test_noise_alone_detects_nothing(self):
        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        log, _ = run_frames(top, self.codes, 400, [], seed=3)
        self.assertEqual(log, [])
        self.assertEqual([top.read(REG["CORR_COUNT0"] + b) for b in range(4)], [400 - LAG - 127] * 4)
        self.assertEqual(top.read(REG["STATUS"]), 0)

    def test_preamble_detected_on_its_beam_at_its_last_sample(self):
        detections = kinds(self.log, "detect")
        self.assertEqual(detections[0][2][1], 2)
        self.assertEqual(detections[0][2][3], FIRST + 127)
        self.assertEqual(kinds(self.log, "bsel")[0][2], ("bsel", 2))
        det = records(self.log)[0]
        self.assertEqual((det["type"], det["beam"], det["n_peak"]), (1, 2, FIRST + 127))
        self.assertEqual(det["power"], detections[0][2][2])

    def test_capture_holds_the_next_preamble(self):
        start = FIRST + FRAME
        for subarray in range(4):
            ram = self.top.capture_ram[subarray >> 1]
            for index in range(128):
                self.assertEqual(ram[((subarray & 1) << 7) | index], self.sent[2][start + index][subarray])

    def test_refined_frequency(self):
        # A 1200 over noise 300 per component gives about 0.8 kHz rms, so 4 kHz is five sigma
        start = FIRST + FRAME
        captured = [[self.sent[2][start + n][subarray] for n in range(128)] for subarray in range(4)]
        f_est, total = model.refine(captured, model.pre_words(self.codes))
        ref = [r for r in records(self.log) if r["type"] == model.RECORD_REF]
        self.assertEqual(len(ref), 1)
        self.assertEqual((ref[0]["beam"], ref[0]["f_est"], ref[0]["s"]), (2, f_est, model.to_signed(total, 16)))
        self.assertLess(abs(model.nco_to_hz(f_est) - OFFSET_HZ), 4000)
        self.assertEqual(self.top.read(REG["NCO_FREQ"]), 0)

    def test_overrun_after_detection_keeps_the_capture_start(self):
        # A spurious sample three cycles after one of beam 2's, between the detection and the next
        # preamble: the partitions drop it, so the capture must not count it either.
        extra = []

        def spurious_sample(top, n, lane):
            if n == FIRST + 127 + 150 and lane == 3:
                self.assertEqual(top.capture_state, "armed")
                extra.extend(top.push_samples(2, [model.pack_iq(700, -700)] * 4, cycles=3))

        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        log, sent = run_frames(top, self.codes, FIRST + FRAME + 300, [400, 1200], seed=2, hook=spurious_sample)
        self.assertEqual(extra, [])
        self.assertEqual(top.read(REG["OVERRUN"]), 4)
        self.assertEqual(top.sample_count, top.partitions[0].count)
        self.assertEqual([entry[2][3] for entry in kinds(log, "detect")], [FIRST + 127, FIRST + FRAME + 127])
        self.assertEqual(top.capture_start, FIRST + 2 * FRAME)
        start = FIRST + FRAME
        for subarray in range(4):
            ram = top.capture_ram[subarray >> 1]
            self.assertEqual([ram[((subarray & 1) << 7) | index] for index in range(128)],
                             [sent[2][start + index][subarray] for index in range(128)])
        ref = [r for r in records(log) if r["type"] == model.RECORD_REF]
        self.assertEqual(len(ref), 1)
        self.assertLess(abs(model.nco_to_hz(ref[0]["f_est"]) - OFFSET_HZ), 4000)

    def test_sample_that_meets_a_restart_is_the_first_of_the_run(self):
        # A LAG write falls between two samples one cycle apart. The second is the first of
        # the new run in the partitions and the capture alike, and the armed start is
        # reached counting from it.
        restart_at = FIRST + 127 + 150
        extra = []

        def restart_with_sample(top, n, lane):
            if n == restart_at and lane == 2:
                self.assertEqual(top.capture_state, "armed")
                top.write(REG["LAG"], LAG)
                extra.append(model.pack_iq(300, -200))
                top.push_samples(2, [extra[0]] * 4, cycles=1)

        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        start = FIRST + FRAME
        _, sent = run_frames(top, self.codes, restart_at + start + 130, [1200], seed=4, hook=restart_with_sample)
        self.assertEqual(top.read(REG["OVERRUN"]), 0)
        self.assertEqual(top.sample_count, top.partitions[0].count)
        self.assertEqual(top.capture_start, start)
        self.assertEqual(top.capture_state, "idle")
        run = [[word] * 4 for word in extra] + sent[2][restart_at:]
        for subarray in range(4):
            self.assertEqual([top.captured[subarray][index] for index in range(128)],
                             [run[start + index][subarray] for index in range(128)])

    def test_spurious_samples_inside_the_window_are_skipped(self):
        # One spurious sample of the armed beam and one of another beam inside the window:
        # both are dropped, and the window holds the 128 accepted samples of the preamble.
        def spurious(top, n, lane):
            if lane == 3 and n in (FIRST + FRAME + 50, FIRST + FRAME + 90):
                self.assertEqual(top.capture_state, "capturing")
                beam = 2 if n == FIRST + FRAME + 50 else 1
                self.assertEqual(top.push_samples(beam, [model.pack_iq(900, 900)] * 4, cycles=3), [])

        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        log, sent = run_frames(top, self.codes, FIRST + FRAME + 300, [400, 1200], seed=2, hook=spurious)
        self.assertEqual(top.read(REG["OVERRUN"]), 8)
        self.assertEqual(top.sample_count, top.partitions[0].count)
        start = FIRST + FRAME
        for subarray in range(4):
            self.assertEqual([top.captured[subarray][index] for index in range(128)],
                             [sent[2][start + index][subarray] for index in range(128)])
        ref = [r for r in records(log) if r["type"] == model.RECORD_REF]
        self.assertEqual(len(ref), 1)
        self.assertLess(abs(model.nco_to_hz(ref[0]["f_est"]) - OFFSET_HZ), 4000)

    def test_samples_during_a_memory_test_are_not_counted(self):
        top = model.Top()
        top.push_samples(1, [0] * 4, cycles=16)
        top.mbist_start()
        for _ in range(3):
            top.push_samples(1, [0] * 4, cycles=2)
        top.mbist_end()
        self.assertEqual((top.read(REG["OVERRUN"]), top.sample_count), (0, [0] * 4))
        top.push_samples(1, [0] * 4, cycles=1)
        self.assertEqual((top.sample_count, top.partitions[0].count), ([0, 1, 0, 0], [0, 1, 0, 0]))

    def test_second_frame_arms_the_next_capture(self):
        self.assertEqual(kinds(self.log, "detect")[1][2][3], FIRST + FRAME + 127)
        self.assertEqual(self.top.read(REG["STATUS"]) & 0x1F, 0x6)
        self.assertEqual(self.top.capture_start, FIRST + 2 * FRAME)

    def test_detection_during_refinement_is_ignored(self):
        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN, refine_delay=600)
        log, _ = run_frames(top, self.codes, FIRST + FRAME + 300, [400, 400], seed=2)
        self.assertEqual(len(kinds(log, "detect")), 1)
        self.assertEqual(kinds(log, "ignored")[0][2][3], FIRST + FRAME + 127)
        self.assertEqual(top.read(REG["DET_IGNORED"]), 1)
        self.assertEqual([r["type"] for r in records(log)], [model.RECORD_DET, model.RECORD_REF])
        top.write(REG["CLEAR"], 1)
        self.assertEqual(top.read(REG["DET_IGNORED"]), 0)

    def test_memory_test_aborts_capture(self):
        def start_test(top, n, lane):
            if n == FIRST + FRAME + 50 and lane == 0:
                top.mbist_start()
                self.assertEqual(top.read(REG["STATUS"]) & 0x5C, 0x40)
            if n == FIRST + FRAME + 100 and lane == 0:
                top.mbist_end()

        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN)
        log, _ = run_frames(top, self.codes, FIRST + FRAME + 400, [400, 400], seed=2, hook=start_test)
        self.assertEqual([r["type"] for r in records(log)], [model.RECORD_DET])
        self.assertEqual(top.read(REG["NCO_FREQ"]), 0)
        self.assertEqual(top.read(REG["STATUS"]) & 0xDC, 0x80)
        self.assertEqual(top.read(REG["CORR_COUNT1"]), 300 - LAG - 127)

    def test_shift_write_restarts_the_combiner(self):
        def change_shift(top, n, lane):
            if n == 250 and lane == 0:
                top.write(REG["SHIFT"], 13)
            if n == 250 + LAG + 127 + 1 and lane == 0:
                self.assertEqual(top.seeds, [1, 1, 1, 1])
                self.assertEqual(top.read(REG["CORR_COUNT3"]), 1)

        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        log, _ = run_frames(top, self.codes, 250 + LAG + 127 + 60, [], seed=4, hook=change_shift)
        self.assertEqual(log, [])

    def test_floor_seed_and_update(self):
        top = model.Top()
        top.write(REG["ALPHA"], 2)
        top.write(REG["THRESHOLD"], 32)
        powers = [1000, 3000, 500] + [800] * 13 + [1599, 1601, 100000, 100]
        hits = []
        for power in powers:
            c_i = 4 * math.isqrt(power)
            top._combine([(0, c_i, 0, False)] + [(0, 0, 0, False)] * 3, [])
            hits.append(top.last_combined[4])
        floor = 0  # in units of 2^-16
        expected = []
        for index, power in enumerate([math.isqrt(p) ** 2 for p in powers]):
            hit = False
            if index == 0:
                floor = power << 16
            elif index < 16:
                floor += ((power << 16) - floor) >> 4
            else:
                scaled = max(floor >> 16, 1) * 32
                hit = power * 16 > scaled
                floor += ((scaled << 12 if hit else power << 16) - floor) >> 2
            expected.append(hit)
        self.assertEqual(hits, expected)
        self.assertIn(True, expected)
        self.assertEqual(top.floor[0], floor >> 16)
        self.assertEqual(top.floor_fraction[0], floor & 0xFFFF)
        self.assertEqual(top.seeds[0], 16)

    def test_floor_holds_on_weak_noise(self):
        # Correlations of noise with a mean power of about 45, as weak noise gives at SHIFT 18,
        # must keep a floor above 0 and stay far below the threshold of 0xFF.
        top = model.Top()
        top.write(REG["THRESHOLD"], 0xFF)
        top.write(REG["ALPHA"], 6)
        rng = random.Random(7)
        hits = 0
        for _ in range(20000):
            c_i = int(round(rng.gauss(0, 19)))
            c_q = int(round(rng.gauss(0, 19)))
            top._combine([(0, c_i, c_q, False)] + [(0, 0, 0, False)] * 3, [])
            hits += top.last_combined[4]
        self.assertGreater(top.floor[0], 0)
        self.assertLessEqual(hits, 3)

    def test_floor_rises_to_the_noise_after_a_low_seed(self):
        # A floor seeded on silence, or on noise with a mean power near 1.5, must rise to noise with a
        # mean power of about 3,400 that follows, and then hold it at the threshold of 0xFF.
        for seed_sigma in (0, 3.5):
            top = model.Top()
            top.write(REG["THRESHOLD"], 0xFF)
            top.write(REG["ALPHA"], 6)
            rng = random.Random(11)
            for _ in range(16):
                c_i = int(round(rng.gauss(0, seed_sigma)))
                c_q = int(round(rng.gauss(0, seed_sigma)))
                top._combine([(0, c_i, c_q, False)] + [(0, 0, 0, False)] * 3, [])
            self.assertLess(top.floor[0], 3)
            for _ in range(1000):
                c_i = int(round(rng.gauss(0, 166)))
                c_q = int(round(rng.gauss(0, 166)))
                top._combine([(0, c_i, c_q, False)] + [(0, 0, 0, False)] * 3, [])
            hits = 0
            for _ in range(20000):
                c_i = int(round(rng.gauss(0, 166)))
                c_q = int(round(rng.gauss(0, 166)))
                top._combine([(0, c_i, c_q, False)] + [(0, 0, 0, False)] * 3, [])
                hits += top.last_combined[4]
            self.assertGreater(top.floor[0], 1700)
            self.assertLessEqual(hits, 3)

    def test_loop_loads_the_refined_frequency_and_steps(self):
        top = configured_top(self.codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN,
                             refine_delay=1)
        top.write(REG["REPORT_DIV"], 1)
        state = {"before": 0, "refine": None, "expected": [], "loads": 0, "held": 0}

        # The hook runs before each push and judges the push before it against the state saved
        # then. A step taken in a push starts in that push's cycle, so at the hook it still waits
        # in the model; the ticks of the next four cycles add the rate before the step when the
        # step waits for a tick, and after it otherwise. {freq, fraction} is followed as one
        # 48-bit number.
        def follow(top, n=None, lane=None):
            base = state["before"]
            if top.last_refine is not state["refine"]:
                state["refine"] = top.last_refine
                base = top.last_refine[0] << 24
                state["loads"] += 1
                self.assertEqual((top.read(REG["NCO_FREQ"]), top.freq_fraction, top.read(REG["NCO_RATE"])),
                                 (top.last_refine[0] & model.MASK24, 0, 0))
                self.assertEqual(top.hold_end, (top.sample_count[2] + LAG + 127) & 0xFFFF)
            combined = top.last_combined
            if combined and combined[4] and combined[0] == top.selected_beam:
                index = (top.corr_count[combined[0]] - 1 + LAG + 127) & 0xFFFF
                if top.hold_active and model.to_signed(index - top.hold_end, 16) < 0:
                    state["held"] += 1
                    self.assertIsNone(top.loop_step)
                else:
                    c_i, c_q = combined[1], combined[2]
                    error = max(-32768, min(32767, (c_q if c_i >= 0 else -c_q) // 4))
                    base += (error << 24) >> 8
                    state["expected"].append(model.to_signed(base >> 24, 24))
            waiting = top.loop_step
            value = model.to_signed((top.freq << 24) | top.freq_fraction, 48) + (waiting[1] if waiting else 0)
            self.assertEqual(value & (2 ** 48 - 1), base & (2 ** 48 - 1))
            for cycle in range(top.cycle, top.cycle + 4):
                if cycle % 256 == 255:
                    stepped = waiting is not None and cycle != top.cycle
                    value += model.to_signed(top.rate + (waiting[2] if stepped else 0), 24)
            state["before"] = value

        log, _ = run_frames(top, self.codes, FIRST + 2 * FRAME + 160, [400, 1200, 1200], seed=10, hook=follow)
        self.assertEqual(state["loads"], 2)
        loops = [r["freq"] for r in records(log) if r["type"] == model.RECORD_LOOP]
        self.assertGreater(len(loops), 2)
        self.assertEqual(loops, state["expected"])

    def seeded_top(self, threshold=32, floor=16):
        top = model.Top()
        top.write(REG["CTRL"], model.CTRL_SEARCH_EN)
        top.write(REG["THRESHOLD"], threshold)
        top.seeds = [16] * 4
        top.floor = [floor] * 4
        return top

    def test_threshold_is_strict(self):
        top = self.seeded_top()
        top._combine([(0, 16, 16, False)] + [(0, 0, 0, False)] * 3, [])
        self.assertEqual(top.last_combined[3:], (32, False))
        top._combine([(1, 20, 12, False)] + [(1, 0, 0, False)] * 3, [])
        self.assertEqual(top.last_combined[3:], (34, True))

    def test_peak_search_ends_after_the_hold(self):
        top = self.seeded_top(threshold=16, floor=1000)
        events = []
        top._combine([(1, 4 * 100, 0, False)] + [(1, 0, 0, False)] * 3, events)
        top._combine([(3, 4 * 100, 0, False)] + [(3, 0, 0, False)] * 3, events)
        for step in range(model.PEAK_HOLD - 2):
            top._combine([(step % 4, 0, 0, False)] * 4, events)
        self.assertEqual(events, [])
        top._combine([(0, 0, 0, False)] * 4, events)
        self.assertEqual(events[0], ("detect", 1, 10000, (LAG + 127) & 0xFFFF))

    def test_larger_hit_restarts_the_peak_window(self):
        top = self.seeded_top(threshold=16, floor=1000)
        events = []
        top._combine([(1, 4 * 100, 0, False)] + [(1, 0, 0, False)] * 3, events)
        for step in range(20):
            top._combine([(0, 0, 0, False)] * 4, events)
        top._combine([(2, 4 * 101, 0, False)] + [(2, 0, 0, False)] * 3, events)
        for step in range(model.PEAK_HOLD - 1):
            top._combine([(0, 0, 0, False)] * 4, events)
        self.assertEqual(events, [])
        top._combine([(0, 0, 0, False)] * 4, events)
        self.assertEqual(events[0], ("detect", 2, 10201, LAG + 127))

    def test_clearing_search_abandons_the_peak(self):
        top = self.seeded_top(threshold=16, floor=1000)
        events = []
        top._combine([(1, 4 * 100, 0, False)] + [(1, 0, 0, False)] * 3, events)
        top.write(REG["CTRL"], 0)
        top._combine([(0, 0, 0, False)] * 4, events)
        top.write(REG["CTRL"], model.CTRL_SEARCH_EN)
        for step in range(model.PEAK_HOLD + 8):
            top._combine([(0, 0, 0, False)] * 4, events)
        self.assertEqual(events, [])

    def test_counters_saturate(self):
        top = model.Top(stream_slots=0)
        top.dm_ready = False
        top.drop_det = 0xFFFE
        top._offer("det", model.det_record(0, 1, 1))
        for _ in range(3):
            top._offer("det", model.det_record(0, 1, 1))
        self.assertEqual(top.read(REG["DROP_DET"]), 0xFFFF)
        top.det_ignored = 0xFFFE
        top.capture_state = "armed"
        for _ in range(2):
            top._detect(0, 1, 1, [])
        self.assertEqual(top.read(REG["DET_IGNORED"]), 0xFFFF)

    def test_one_loop_step(self):
        top = model.Top()
        top.write(REG["CTRL"], model.CTRL_LOOP_EN)
        top.write(REG["LOOP_GAIN"], 0x0A03)
        top.write(REG["REPORT_DIV"], 2)
        top.seeds = [16] * 4
        top.floor = [1] * 4
        top.selected_beam = 1
        top._combine([(1, -4000, 1000, False)] * 4, [])
        top.advance(2)
        error = -(4 * 1000) >> 2
        self.assertEqual(top.read(REG["NCO_FREQ"]), (error >> 3) & model.MASK24)
        self.assertEqual(top.freq_fraction, 0)
        self.assertEqual(top.read(REG["NCO_RATE"]), (error << 8 >> 10) & model.MASK24)
        self.assertEqual(top.held["loop"], None)
        top._combine([(0, -4000, 1000, False)] * 4, [])
        top.advance(2)
        self.assertEqual(top.read(REG["NCO_FREQ"]), (error >> 3) & model.MASK24)
        top._combine([(1, 4000, 40000, False)] * 4, [])
        top.advance(2)
        self.assertEqual(top.freq, ((error >> 3) + (32767 >> 3)) & model.MASK24)
        self.assertEqual(top.freq_fraction, 7 << 21)
        self.assertEqual(model.decode_record(top.held["loop"])["freq"], (error >> 3) + (32767 >> 3))
        self.assertEqual(model.decode_record(top.held["loop"])["rate"], (error + 32767) << 8 >> 10)

        # the fraction kept from the last step carries into the integer part
        before = top.freq
        top._combine([(1, 0, 1000, False)] + [(1, 0, 0, False)] * 3, [])
        top.advance(2)
        self.assertEqual(top.freq, (before + 32) & model.MASK24)
        self.assertEqual(top.freq_fraction, 1 << 21)

    def test_rate_steps_below_one_hz_per_second(self):
        top = model.Top()
        top.write(REG["CTRL"], model.CTRL_LOOP_EN)
        top.write(REG["LOOP_GAIN"], 0x0808)
        top.seeds = [16] * 4
        top.floor = [1] * 4
        top._combine([(0, 4000, 4, False)] + [(0, 0, 0, False)] * 3, [])
        top.advance(2)
        self.assertEqual(model.to_signed(top.rate, 24), 1)
        self.assertAlmostEqual(model.rate_to_hz_per_s(top.rate), 0.27200, places=5)
        top._combine([(0, -4000, 4, False)] + [(0, 0, 0, False)] * 3, [])
        top.advance(2)
        self.assertEqual(top.rate, 0)

    def test_shifts_round_down_and_the_rate_wraps(self):
        # Above KR 8 the shift drops bits toward minus infinity: a negative e still takes
        # one LSB off at KR 12 and KR 31, and a positive one adds nothing.
        for kr in (12, 31):
            top = model.Top()
            top.write(REG["CTRL"], model.CTRL_LOOP_EN)
            top.write(REG["LOOP_GAIN"], (kr << 8) | 31)
            top.seeds = [16] * 4
            top.floor = [1] * 4
            top._combine([(0, 4000, 40, False)] + [(0, 0, 0, False)] * 3, [])
            top.advance(2)
            self.assertEqual(top.rate, 0)
            top._combine([(0, 4000, -40, False)] + [(0, 0, 0, False)] * 3, [])
            top.advance(2)
            self.assertEqual(model.to_signed(top.rate, 24), -1)

        # three full-scale steps at KR 1 take the rate past +2^23 to a negative value
        top = model.Top()
        top.write(REG["CTRL"], model.CTRL_LOOP_EN)
        top.seeds = [16] * 4
        top.floor = [1] * 4
        rates = []
        for _ in range(3):
            top._combine([(0, 100000, 100000, False)] * 4, [])
            top.advance(4)
            rates.append(model.to_signed(top.rate, 24))
        self.assertEqual(rates, [32767 << 7, 2 * (32767 << 7), 3 * (32767 << 7) - 2 ** 24])

    def test_rate_ramps_the_frequency(self):
        # NCO_RATE = -2640 is -718 Hz/s: over 4,000 ticks of 256 cycles the frequency falls by
        # 5.25 Hz, which the 48-bit frequency holds to a millionth of a hertz.
        top = model.Top()
        top.write(REG["NCO_FREQ"], model.hz_to_nco(20e3))
        top.write(REG["NCO_RATE"], -2640 & model.MASK24)
        start = frequency_hz(top)
        top.advance(4000 * 256 + 1)
        self.assertAlmostEqual(frequency_hz(top) - start, -2640 * 0.2720046 * 4000 * 256 / 140e6, places=4)
        self.assertAlmostEqual(frequency_hz(top) - start, -5.25, places=2)
        self.assertEqual(top.read(REG["NCO_RATE"]), -2640 & model.MASK24)

    def test_rate_of_two_to_the_twenty_steps_freq_every_4096_cycles(self):
        # 16 ticks of 2^20 fill the fraction, and freq takes the carry one cycle after the
        # 16th tick (cycle 4095), so it reads k from cycle 4096k + 1 on.
        top = model.Top()
        top.write(REG["NCO_RATE"], 1 << 20)
        seen = []
        for k in range(1, 9):
            top.advance(4096 * k - top.cycle)
            seen.append(top.read(REG["NCO_FREQ"]))
            top.advance(1)
            seen.append(top.read(REG["NCO_FREQ"]))
        self.assertEqual(seen, [value for k in range(1, 9) for value in (k - 1, k)])

        # A negative rate takes the sign at every tick and gives it back with the carry, so
        # freq falls by one at the first tick (read from cycle 257) and then every 4,096 cycles.
        top = model.Top()
        top.write(REG["NCO_RATE"], -(1 << 20) & model.MASK24)
        seen = []
        for k in range(8):
            top.advance(4096 * k + 256 - top.cycle)
            seen.append(model.to_signed(top.read(REG["NCO_FREQ"]), 24))
            top.advance(1)
            seen.append(model.to_signed(top.read(REG["NCO_FREQ"]), 24))
        self.assertEqual(seen, [value for k in range(8) for value in (-k, -k - 1)])

    def test_tick_carries_into_freq_one_cycle_later(self):
        top = model.Top()
        top.write(REG["NCO_FREQ"], 5)
        top.write(REG["NCO_RATE"], 7)
        top.freq_fraction = model.MASK24 - 2
        top.advance(255)
        self.assertEqual((top.freq, top.freq_fraction), (5, model.MASK24 - 2))
        top.advance(1)                      # the tick, cycle 255
        self.assertEqual((top.freq, top.freq_fraction), (5, 4))
        top.advance(1)                      # the carry
        self.assertEqual((top.freq, top.freq_fraction), (6, 4))

        # a negative rate adds its sign with the carry, here a borrow
        top.write(REG["NCO_RATE"], -7 & model.MASK24)
        top.advance(511 - top.cycle + 1)
        self.assertEqual((top.freq, top.freq_fraction), (6, model.MASK24 - 2))
        top.advance(1)
        self.assertEqual((top.freq, top.freq_fraction), (5, model.MASK24 - 2))

    def test_rate_write_in_a_tick_cycle_leaves_the_old_rate_added(self):
        # A write acts in the cycle before the model's present one, here the tick.
        top = model.Top()
        top.write(REG["NCO_RATE"], 3)
        top.advance(256)
        top.write(REG["NCO_RATE"], 100)
        top.advance(1)
        self.assertEqual((top.freq_fraction, top.rate), (3, 100))

    def test_loop_step_borrows_from_freq_and_waits_for_the_tick(self):
        top = model.Top()
        top.write(REG["CTRL"], model.CTRL_LOOP_EN)
        top.write(REG["LOOP_GAIN"], 0x1F0C)
        top.write(REG["NCO_FREQ"], 10)
        top.hold_active = False
        top.seeds = [16] * 4
        top.floor = [1] * 4
        top.advance(100)
        top._combine([(0, 16, -16, False)] + [(0, 0, 0, False)] * 3, [])   # e = -4
        top.advance(1)
        self.assertEqual((top.freq, top.freq_fraction), (10, (-4 << 12) & model.MASK24))
        top.advance(1)
        self.assertEqual((top.freq, top.freq_fraction), (9, (-4 << 12) & model.MASK24))

        # a step due in the tick cycle starts one cycle later, after the tick's fraction add
        top.write(REG["NCO_RATE"], 1 << 23 | 1)
        top.advance(255 - top.cycle)
        fraction = top.freq_fraction
        top._combine([(0, 16, -16, False)] + [(0, 0, 0, False)] * 3, [])
        top.advance(1)                      # tick: rate into the fraction
        rate_sum = fraction + ((1 << 23) | 1)
        self.assertEqual((top.freq, top.freq_fraction), (9, rate_sum & model.MASK24))
        top.advance(1)                      # tick's carry and sign, the step's low half
        step_sum = (rate_sum & model.MASK24) + ((-4 << 12) & model.MASK24)
        self.assertEqual((top.freq, top.freq_fraction),
                         ((9 + model.MASK24 + (rate_sum >> 24)) & model.MASK24, step_sum & model.MASK24))
        top.advance(1)                      # the step's high half and carry
        self.assertEqual(top.freq, (9 + model.MASK24 + (rate_sum >> 24) + model.MASK24 + (step_sum >> 24))
                         & model.MASK24)

    def test_phase_carry_enters_one_cycle_later(self):
        top = model.Top()
        top.write(REG["NCO_FREQ"], 3)
        top.freq_fraction = 0x80FFFF
        for cycles in range(1, 9):
            top.advance(1)
            exact = cycles * (3 * 256 + 0x80)
            self.assertEqual(top.phase, exact - (256 if cycles % 2 == 0 else 0))
        top.advance(992)
        self.assertEqual(top.phase, 1000 * (3 * 256 + 0x80) - 256)
        top.write(REG["NCO_FREQ"], 3)
        self.assertEqual(top.freq_fraction, 0)

    def emulated_top(self, count):
        """Top with beam 0 warm at count accepted samples, for hits driven through _combine."""
        top = model.Top()
        top.write(REG["CTRL"], model.CTRL_LOOP_EN)
        top.seeds = [16] * 4
        top.floor = [1] * 4
        top.sample_count = [count] * 4
        top.corr_count = [count - LAG - 127] * 4
        return top

    def emulated_sample(self, top, beam, cycles):
        """One accepted sample of a beam whose correlation hits with e = 1000."""
        top.advance(cycles)
        top.sample_count[beam] += 1
        top._update_hold_lapse()
        top._combine([(beam, 4000, 4000, False)] + [(beam, 0, 0, False)] * 3, [])
        top.advance(2)

    def test_loop_holds_by_samples_after_a_frequency_write(self):
        # At 32 cycles per sample the 143 samples of the hold take 4,576 cycles, and the hit
        # of the last held sample comes after 4,096.
        top = self.emulated_top(1000)
        top.write(REG["NCO_FREQ"], 1000)
        written = top.cycle
        self.assertEqual(top.hold_end, 1000 + LAG + 127)
        for _ in range(LAG + 127):
            self.emulated_sample(top, 0, 32)
            self.assertEqual((top.freq, top.freq_fraction, top.rate), (1000, 0, 0))
        self.assertGreater(top.cycle - written, 4096)
        self.emulated_sample(top, 0, 32)
        self.assertEqual(top.freq, 1003)
        self.assertEqual(model.to_signed(top.rate, 24), 1000 << 8 >> 1)

        # a rate write moves no frequency, so the loop goes on at once
        top.write(REG["NCO_RATE"], 5)
        self.emulated_sample(top, 0, 32)
        self.assertEqual(model.to_signed(top.rate, 24), 5 + (1000 << 8 >> 1))

    def test_second_write_and_a_new_beam_restart_the_hold(self):
        top = self.emulated_top(500)
        top.write(REG["NCO_FREQ"], 7)
        for _ in range(100):
            self.emulated_sample(top, 0, 16)
        top.write(REG["NCO_FREQ"], 7)
        self.assertEqual(top.hold_end, 600 + LAG + 127)
        for _ in range(LAG + 127):
            self.emulated_sample(top, 0, 16)
        self.assertEqual(top.freq, 7)

        # a detection that selects another beam moves the hold to that beam's count
        top.write(REG["NCO_FREQ"], 7)
        for _ in range(10):
            self.emulated_sample(top, 1, 16)
        top._detect(1, 100, 0, [])
        self.assertEqual((top.selected_beam, top.hold_end), (1, 510 + LAG + 127))
        for _ in range(LAG + 127):
            self.emulated_sample(top, 1, 16)
        self.assertEqual(top.freq, 7)
        self.emulated_sample(top, 1, 16)
        self.assertEqual(top.freq, 10)

        # a restart ends the hold
        top.write(REG["NCO_FREQ"], 7)
        self.assertTrue(top.hold_active)
        top.write(REG["SHIFT"], 8)
        self.assertFalse(top.hold_active)

    def test_hold_lapses_before_the_index_compare_can_wrap(self):
        top = self.emulated_top(1000)
        top.write(REG["NCO_FREQ"], 7)
        top.sample_count[0] = (1000 + LAG + 127 + model.HOLD_RELEASE - 1) & 0xFFFF
        top._update_hold_lapse()
        self.assertTrue(top.hold_active)
        top.sample_count[0] += 1
        top._update_hold_lapse()
        self.assertFalse(top.hold_active)

    def test_stream_holding_rules(self):
        top = model.Top(stream_slots=0)
        top.dm_ready = False
        top._offer("loop", model.loop_record(0, 1, 1))
        top._offer("det", model.det_record(1, 5, 6))
        top._offer("det", model.det_record(2, 7, 8))
        top._offer("ref", model.ref_record(3, -9, 10))
        top._offer("loop", model.loop_record(0, 2, 2))
        self.assertEqual((top.read(REG["DROP_DET"]), top.read(REG["DROP_LOOP"])), (1, 1))
        sent = [model.decode_record(event[1]) for event in top.set_ready(True)]
        self.assertEqual(sent, [{"type": 1, "beam": 1, "power": 5, "n_peak": 6},
                                {"type": 2, "beam": 3, "f_est": -9, "s": 10},
                                {"type": 3, "beam": 0, "freq": 2, "rate": 2}])

    def test_held_ref_blocks_detection(self):
        top = model.Top(stream_slots=1)
        top.write(REG["CTRL"], model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN)
        top.dm_ready = False
        top._offer("det", model.det_record(1, 5, 6))
        top._advance_stream([])
        top._offer("ref", model.ref_record(1, 0, 0))
        events = []
        top._detect(2, 100, 7, events)
        self.assertEqual(events, [("ignored", 2, 100, 7)])
        self.assertEqual(top.read(REG["DET_IGNORED"]), 1)
        top.set_ready(True)
        top._detect(2, 100, 7, events)
        self.assertEqual(events[-2:], [("detect", 2, 100, 7), ("bsel", 2)])
        self.assertEqual(top.read(REG["STATUS"]) & 7, 6)

    def test_overrun_and_clip_counts(self):
        top = model.Top()
        top.write(REG["LAG"], 1)
        top.write(REG["SHIFT"], 0)
        for n in range(130):
            top.push_samples(0, [model.pack_iq(2047, 2047)] * 4, cycles=16)
        self.assertEqual(top.read(REG["CLIP_COUNT"]), 4 * (130 - 128))
        top.push_samples(1, [0] * 4, cycles=3)
        top.push_samples(2, [0] * 4)
        self.assertEqual(top.read(REG["OVERRUN"]), 4)
        self.assertEqual(top.partitions[0].count[1], 0)
        self.assertEqual(top.partitions[0].count[2], 1)
        self.assertEqual(top.sample_count, [130, 0, 1, 0])
        top.write(REG["SHIFT"], 1)
        top.push_samples(3, [0] * 4, cycles=1)
        self.assertEqual(top.read(REG["OVERRUN"]), 4)
        self.assertEqual(top.partitions[0].count[3], 1)
        top.write(REG["CLEAR"], 0)
        self.assertEqual((top.read(REG["CLIP_COUNT"]), top.read(REG["OVERRUN"])), (0, 0))


# DOPPLER-RATE TRACKING

RAMP_HZ_PER_S = -718.0          # closest approach of a 500 km pass at 2.0 GHz
TRACK_OFFSET_HZ = 20e3
TRACK_LAG = 64
TRACK_SETTLE = 700000           # cycles from the loop load to the window
TRACK_WINDOW = 1200000
RATE_TOLERANCE = 150.0          # Hz/s, mean of the window's LOOP records
FREQ_TOLERANCE = 2              # NCO units, every LOOP record of the window


def bench_noise(rng, shift):
    """One component of the bench's noise: a 12-bit random value shifted right."""
    return model.to_signed(rng.getrandbits(12), 12) >> shift


def track_ramp(seed, ramp_hz_per_s=RAMP_HZ_PER_S, settle=TRACK_SETTLE, window=TRACK_WINDOW, lag=TRACK_LAG,
               loop_gain=None):
    """The preamble repeated back to back on beam 2 at a Doppler ramp, from detection to the end of
    the window; returns the window's LOOP records as (cycle, freq error in NCO units, rate in Hz/s).

    Only beam 2 is pushed, one sample every 16 cycles, because the loop uses its hits alone. The peak
    search then holds 512 samples of that beam, so the capture is timed five preambles on.
    """
    codes = model.preamble_codes(7)
    top = model.Top()
    top.write(REG["LAG"], lag)
    top.write(REG["SHIFT"], 18)
    top.write(REG["THRESHOLD"], 0xFF)
    for index, word in enumerate(model.pack_codes(model.periodic_coeff_codes_for(codes, lag))):
        top.write(REG["COEFF0"] + index, word)
    for index, word in enumerate(model.pre_words(codes)):
        top.write(REG["PRE0"] + index, word)
    if loop_gain is not None:
        top.write(REG["LOOP_GAIN"], loop_gain)
    top.write(REG["CAP_DELAY"], 6 * 128 - 127)
    top.write(REG["REPORT_DIV"], 8)
    top.write(REG["CTRL"], model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN)

    rng = random.Random(seed)
    turns = [complex(math.cos(a), math.sin(a)) for a in (rng.uniform(0, 2 * math.pi) for _ in range(4))]
    load = None
    window_records = []
    n = 0
    while load is None or top.cycle < load + settle + window:
        value = model.ramp_preamble(codes, 800, TRACK_OFFSET_HZ, ramp_hz_per_s, 0.0, n, 1)[0]
        words = [model.to_iq24(value * turn + complex(bench_noise(rng, 9), bench_noise(rng, 9))) for turn in turns]
        events = top.push_samples(2, words, 16)
        if any(event[0] == "detect" for event in events):
            top.write(REG["CTRL"], model.CTRL_LOOP_EN)
        if load is None and top.last_refine is not None:
            load = top.cycle
        t = n / model.BEAM_RATE_HZ
        doppler = model.hz_to_nco(TRACK_OFFSET_HZ + ramp_hz_per_s * t)
        for event in events:
            if event[0] == "record" and load is not None and top.cycle >= load + settle:
                fields = model.decode_record(event[1])
                if fields["type"] == model.RECORD_LOOP:
                    window_records.append((top.cycle, fields["freq"] - doppler, model.rate_to_hz_per_s(fields["rate"])))
        n += 1
    return window_records


def discriminator_errors(offset_hz, noise_shift, preambles=24):
    """e of each preamble peak on beam 2 with the oscillator held at 20 kHz and the tracking
    run's signal at 20 kHz + offset_hz."""
    codes = model.preamble_codes(7)
    top = model.Top()
    top.write(REG["LAG"], TRACK_LAG)
    top.write(REG["SHIFT"], 18)
    top.write(REG["THRESHOLD"], 0xFF)
    for index, word in enumerate(model.pack_codes(model.periodic_coeff_codes_for(codes, TRACK_LAG))):
        top.write(REG["COEFF0"] + index, word)
    top.write(REG["NCO_FREQ"], model.hz_to_nco(TRACK_OFFSET_HZ))
    offset_hz += model.nco_to_hz(model.hz_to_nco(TRACK_OFFSET_HZ))
    rng = random.Random(5)
    turns = [complex(math.cos(a), math.sin(a)) for a in (rng.uniform(0, 2 * math.pi) for _ in range(4))]
    errors = []
    for n in range(128 * (preambles + 2)):
        value = model.ramp_preamble(codes, 800, offset_hz, 0.0, 0.0, n, 1)[0]
        words = [model.to_iq24(value * turn + complex(bench_noise(rng, noise_shift), bench_noise(rng, noise_shift)))
                 for turn in turns]
        top.push_samples(2, words, 16)
        combined = top.last_combined
        if combined and combined[4]:
            c_i, c_q = combined[1], combined[2]
            errors.append(model.sat16((c_q if c_i >= 0 else -c_q) >> 2))
    return errors[-preambles:]


class DopplerRateTracking(unittest.TestCase):

    def test_pass_geometry(self):
        # overhead pass at 500 km and 2.0 GHz, range from the user at (0, R) to the satellite
        earth, orbit = 6371e3, 6871e3
        speed = math.sqrt(3.986004e14 / orbit)
        turn_rate = speed / orbit

        def range_at(t):
            angle = turn_rate * t
            return math.hypot(orbit * math.sin(angle), orbit * math.cos(angle) - earth)

        def elevation_at(t):
            angle = turn_rate * t
            return math.degrees(math.atan2(orbit * math.cos(angle) - earth, orbit * math.sin(angle)))

        scale = 2.0e9 / 299792458.0
        step = 1e-3
        rate = -scale * (range_at(step) - 2 * range_at(0) + range_at(-step)) / step ** 2
        self.assertAlmostEqual(rate, RAMP_HZ_PER_S, delta=1.0)
        self.assertAlmostEqual(rate, -scale * speed ** 2 * earth / (orbit * 500e3), delta=0.1)
        low, high = 0.0, 600.0
        while high - low > 1e-4:
            low, high = (low, (low + high) / 2) if elevation_at((low + high) / 2) < 45 else ((low + high) / 2, high)
        doppler = scale * (range_at(low + step) - range_at(low - step)) / (2 * step)
        self.assertAlmostEqual(doppler, 33.3e3, delta=50)
        self.assertAlmostEqual(2 * low, 127, delta=1)
        low, high = 0.0, 600.0
        while high - low > 1e-4:
            low, high = (low, (low + high) / 2) if elevation_at((low + high) / 2) < 0 else ((low + high) / 2, high)
        horizon = scale * (range_at(low + step) - range_at(low - step)) / (2 * step)
        self.assertAlmostEqual(horizon, 47.1e3, delta=50)

    def test_discriminator_gain(self):
        # Kd = (|C|/4) 2 pi L / 8.75 MHz = 19,970 x 4.596e-5 = 0.92 e per Hz
        low = discriminator_errors(-100.0, 9)
        high = discriminator_errors(100.0, 9)
        centre = discriminator_errors(0.0, 9)
        self.assertAlmostEqual((statistics.mean(high) - statistics.mean(low)) / 200.0, 0.92, delta=0.05)
        self.assertLess(abs(statistics.mean(centre)), 2.0)
        for errors in (low, centre, high):
            self.assertTrue(2.0 < statistics.pstdev(errors) < 6.0)

        # without the dither the rounding of d shifts e at zero offset by several counts
        self.assertGreater(abs(statistics.mean(discriminator_errors(0.0, 12))), 5.0)

    def test_tracks_the_pass_at_closest_approach(self):
        window = track_ramp(seed=3)
        rates = [rate for _, _, rate in window]
        self.assertGreater(len(rates), 60)
        self.assertLess(abs(sum(rates) / len(rates) - RAMP_HZ_PER_S), RATE_TOLERANCE)
        self.assertLessEqual(max(abs(error) for _, error, _ in window), FREQ_TOLERANCE)
        self.assertGreater(window[-1][0] - window[0][0], TRACK_WINDOW - 2 * 8 * 2048)
        self.assertGreaterEqual(len(rates), 70)

    def test_tracks_at_lag_16_with_the_gains_of_the_rule(self):
        # A quarter of Kd at L = 16 takes KF and KR two lower each; KR stops at 0.
        window = track_ramp(seed=3, lag=16, loop_gain=0x0006)
        rates = [rate for _, _, rate in window]
        self.assertGreaterEqual(len(rates), 70)
        self.assertLess(abs(sum(rates) / len(rates) - RAMP_HZ_PER_S), RATE_TOLERANCE)
        self.assertLessEqual(max(abs(error) for _, error, _ in window), FREQ_TOLERANCE)


if __name__ == "__main__":
    unittest.main()
