#!/usr/bin/env python3
import math
import os
import random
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
        for value in (0, 65, 127, 0x101):
            self.assertFalse(partition.cfg_write(0, value))
            self.assertEqual(partition.lag, 16)
            self.assertEqual(partition.count[0], 20)
        self.assertTrue(partition.cfg_write(0, 64))
        self.assertEqual(partition.count[0], 0)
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


if __name__ == "__main__":
    unittest.main()
