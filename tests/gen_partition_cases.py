#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import compass_model as model  # noqa: E402

CASE_ROOT = os.path.join(ROOT, "tests", "cases", "subarray_corr")
GENERATOR = "tests/gen_partition_cases.py"

# FILE CODES
OP_SAMPLE = 1
OP_CFG = 2
OP_IDLE = 3
OP_RESET = 4
OP_MBIST = 5
OP_END = 15

FLAG_DROP = 1
FLAG_AT_END = 1
FLAG_RESTART = 2
FLAG_TRAFFIC = 4
FLAG_EARLY = 8
FLAG_NO_WAIT = 8

KIND_CORR = 1
KIND_RESTART = 2
KIND_PEAK = 3
KIND_END = 15

# Lanes 1 to 3 share the 16-tap arithmetic, 4 lanes use 32-tap segments.
EXPECT_FILES = {"expect.hex": 2, "expect_lanes4.hex": 4}

ADDR_LAG = 0
ADDR_SHIFT = 1
ADDR_COEFF = 8

FULL_SCALE_NOISE = 900.0
RESET_CYCLES = 5


class Case:
    """Stimulus and expected correlations of one bench run."""

    def __init__(self, name, seed, phasor_step=11):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.partitions = {}
        self.expect = {}
        for file_name, lanes in EXPECT_FILES.items():
            self.partitions[file_name] = model.Partition(lanes)
            self.expect[file_name] = []
        self.beam = 0
        self.position = [0, 0, 0, 0]
        self.angle = 0
        self.phasor_step = phasor_step
        self.noise_scale = [FULL_SCALE_NOISE] * 4
        self.preambles = []
        self.peaks = []
        self.outputs = 0
        self.clipped = 0

    # STIMULUS LINES
    def _op(self, op, flags=0, delay=0, arg=0, payload=0):
        self.ops.append(f"{op:x}_{flags:x}_{delay:04x}_{arg:x}_"
                        f"{(payload >> 24) & 0xFFFFFF:06x}_{payload & 0xFFFFFF:06x}")
        return len(self.ops) - 1

    def _marker(self):
        for lines in self.expect.values():
            lines.append(f"{KIND_RESTART:x}_00000_0_0_0000_0000")

    # SIGNAL
    def add_preamble(self, beam, start, codes, amplitude, offset_hz=0.0, peak=True):
        """Place a preamble on beam at stream positions start..start+127."""
        symbols = model.tone_preamble(codes, amplitude, offset_hz, start=start)
        self.preambles.append((beam, start, symbols))
        if peak:
            self.peaks.append((beam, start + model.PREAMBLE_LENGTH - 1))

    def _signal(self, beam, position):
        value = model.noise_complex(self.rng, self.noise_scale[beam])
        for preamble_beam, start, symbols in self.preambles:
            if preamble_beam == beam and start <= position < start + len(symbols):
                value += symbols[position - start]
        return model.to_iq24(value)

    # OPERATIONS
    def sample(self, drop=False, early=0, delay=0, write=None):
        """Next beam-sample in the sequence; a dropped one repeats the beam of the next.

        early places it that many cycles before the interval ends, delay that many cycles
        after the previous operation, and write adds a cfg write in the same cycle.
        """
        beam = self.beam
        iq = self._signal(beam, self.position[beam])
        phasor = model.phasor(self.angle)
        flags = FLAG_DROP if drop else 0
        if early:
            flags |= FLAG_EARLY
            delay = early
        index = self._op(OP_SAMPLE, flags, delay, beam, (iq << 24) | phasor)
        if write is not None:
            self.cfg(write[0], write[1], delay=0)
        if drop:
            return
        peak = (beam, self.position[beam]) in self.peaks
        self.position[beam] += 1
        self.angle = (self.angle + self.phasor_step) & 0xFF
        self.beam = (beam + 1) % 4
        produced = False
        for file_name, partition in self.partitions.items():
            result = partition.push(beam, iq, phasor)
            if result is None:
                continue
            produced = True
            out_beam, corr_i, corr_q, clip = result
            if file_name == "expect.hex":
                result_clip = clip
            kind = KIND_PEAK if peak else KIND_CORR
            self.expect[file_name].append(
                f"{kind:x}_{index:05x}_{out_beam:x}_{int(clip):x}_"
                f"{corr_i & 0xFFFF:04x}_{corr_q & 0xFFFF:04x}")
        if produced:
            self.outputs += 1
            self.clipped += int(result_clip)
        if peak and not produced:
            raise ValueError(f"{self.name}: preamble peak on beam {beam} falls inside the warm-up")

    def samples(self, count):
        for _ in range(count):
            self.sample()

    def cfg(self, addr, data, delay=1):
        restarted = [partition.cfg_write(addr, data) for partition in self.partitions.values()]
        flags = FLAG_RESTART if restarted[0] else 0
        self._op(OP_CFG, flags, delay, addr, data)
        if restarted[0]:
            self._marker()

    def configure(self, lag, shift, coeff_words, delay=1):
        self.cfg(ADDR_LAG, lag, delay)
        self.cfg(ADDR_SHIFT, shift)
        for index, word in enumerate(coeff_words):
            self.cfg(ADDR_COEFF + index, word)

    def idle(self, cycles):
        self._op(OP_IDLE, 0, cycles)

    def reset(self, cycles=RESET_CYCLES, delay=1):
        self._op(OP_RESET, 0, delay, 0, cycles)
        for file_name, lanes in EXPECT_FILES.items():
            self.partitions[file_name] = model.Partition(lanes)
        self._marker()

    def memory_test(self, traffic, delay=1, wait=True, at_end=False):
        """Start a memory test; unless wait is False the bench waits for its end.

        With at_end the next sample goes in the last cycle in which mbist_busy is high.
        """
        flags = ((FLAG_TRAFFIC if traffic else 0) | (0 if wait else FLAG_NO_WAIT)
                 | (FLAG_AT_END if at_end else 0))
        self._op(OP_MBIST, flags, delay)
        for partition in self.partitions.values():
            partition.start_test()
            if wait:
                partition.end_test()
        self._marker()

    def restart_positions(self):
        """Count stream positions from the last restart and forget placed preambles."""
        self.position = [0, 0, 0, 0]
        self.preambles = []
        self.peaks = []

    # OUTPUT
    def write(self):
        folder = os.path.join(CASE_ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write("\n".join(self.ops + [f"{OP_END:x}_0_0000_0_000000_000000"]) + "\n")
        for file_name, lines in self.expect.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines + [f"{KIND_END:x}_00000_0_0_0000_0000"]) + "\n")
        return len(self.ops), self.outputs, self.clipped


# PEAK CHECK ON THE MODEL
def peak_ratio(case, file_name="expect.hex"):
    """Smallest ratio of a marked peak's power to the strongest other output of its beam."""
    worst = None
    segment = 0
    powers = []
    for line in case.expect[file_name]:
        fields = line.split("_")
        kind = int(fields[0], 16)
        if kind == KIND_RESTART:
            segment += 1
            continue
        beam = int(fields[2], 16)
        corr_i = model.to_signed(int(fields[4], 16), 16)
        corr_q = model.to_signed(int(fields[5], 16), 16)
        powers.append((segment, beam, kind == KIND_PEAK, corr_i * corr_i + corr_q * corr_q))
    for segment, beam, is_peak, power in powers:
        if not is_peak:
            continue
        others = [p for s, b, k, p in powers if s == segment and b == beam and not k]
        ratio = power / max(1, max(others, default=0))
        worst = ratio if worst is None else min(worst, ratio)
    return worst


# CASES
def case_workload():
    case = Case("workload", seed=101, phasor_step=37)
    codes = model.preamble_codes(7)
    case.reset()
    case.configure(16, 17, model.coeff_words_for(codes, 16))
    case.samples(4 * 900)
    return case


def case_lag_limits():
    case = Case("lag_limits", seed=202)
    codes = model.preamble_codes(11)
    case.noise_scale = [120.0] * 4
    case.reset()
    case.configure(1, 17, model.coeff_words_for(codes, 1))
    case.add_preamble(beam=1, start=60, codes=codes, amplitude=600.0)
    case.samples(4 * 260)

    case.configure(64, 17, model.coeff_words_for(codes, 64), delay=2)
    case.restart_positions()
    case.add_preamble(beam=2, start=100, codes=codes, amplitude=600.0)
    case.samples(4 * 300)
    return case


def case_reset_warmup():
    case = Case("reset_warmup", seed=303)
    codes = model.preamble_codes(13)
    case.noise_scale = [150.0] * 4
    case.reset()
    case.configure(32, 17, model.coeff_words_for(codes, 32))
    case.add_preamble(beam=2, start=40, codes=codes, amplitude=500.0)
    case.samples(4 * 200 + 1)

    # reset values after a reset in mid-traffic, a preamble inside the warm-up; the reset
    # falls in a cycle where an output leaves
    case.reset(delay=1)
    case.restart_positions()
    case.add_preamble(beam=1, start=0, codes=codes, amplitude=500.0, peak=False)
    case.samples(4 * 220 + 2)

    # reconfigured at once after a second reset
    case.reset(delay=3)
    case.restart_positions()
    case.configure(32, 17, model.coeff_words_for(codes, 32))
    case.add_preamble(beam=3, start=10, codes=codes, amplitude=500.0, peak=False)
    case.add_preamble(beam=0, start=200, codes=codes, amplitude=500.0)
    case.samples(4 * 360)
    return case


def case_reconfigure():
    case = Case("reconfigure", seed=404)
    codes = model.preamble_codes(17)
    case.noise_scale = [300.0] * 4
    case.reset()
    case.configure(16, 13, model.coeff_words_for(codes, 16))
    case.samples(4 * 180 + 1)

    # rejected lags and unused addresses change nothing
    case.cfg(ADDR_LAG, 0, delay=2)
    case.samples(4 * 10 + 2)
    case.cfg(ADDR_LAG, 65, delay=3)
    case.samples(4 * 10 + 3)
    case.cfg(ADDR_LAG, 0xFFFF_FF80, delay=1)
    case.samples(4 * 10 + 1)
    case.cfg(ADDR_LAG, 0x0000_00C1, delay=2)
    case.samples(4 * 10 + 1)
    for addr in range(2, 8):
        case.cfg(addr, 0xFFFF_FFFF, delay=2)
        case.samples(4 * 2 + 1)
    case.samples(4 * 10)

    # lag change in mid-traffic, upper bits ignored
    case.cfg(ADDR_LAG, 0x0000_0FB0, delay=2)
    case.samples(4 * 200 + 1)

    # shift change in mid-traffic, upper bits ignored
    case.cfg(ADDR_SHIFT, 0xFFFF_FFEA, delay=1)
    case.samples(4 * 190)

    # coefficient change in mid-traffic
    case.cfg(ADDR_COEFF + 3, 0x5A5A_0F0F, delay=2)
    case.samples(4 * 190)

    # a sample in the cycle of a restart starts the new run, whatever its spacing
    case.sample(early=2, write=(ADDR_LAG, 40))
    case.samples(4 * 180)
    return case


def case_memory_test():
    case = Case("memory_test", seed=505)
    codes = model.preamble_codes(19)
    case.noise_scale = [400.0] * 4
    case.reset()
    case.memory_test(traffic=False)
    case.configure(24, 14, model.coeff_words_for(codes, 24), delay=4)
    case.samples(4 * 200 + 2)

    case.memory_test(traffic=True, delay=1)
    case.idle(3)
    case.samples(4 * 200)

    # a reset abandons a running test, and the next one runs in full
    case.memory_test(traffic=False, delay=2, wait=False)
    case.idle(400)
    case.reset()
    case.memory_test(traffic=False, delay=3)
    case.configure(24, 14, model.coeff_words_for(codes, 24), delay=4)
    case.samples(4 * 200)

    # started three cycles after a sample, so that an output is due in the cycle after the start
    case.memory_test(traffic=True, delay=3)
    case.idle(5)
    case.samples(4 * 180)

    # the sample in the last cycle of a test is the first of the new run
    case.memory_test(traffic=True, delay=2, at_end=True)
    case.samples(4 * 180)
    return case


def case_clip_peak():
    case = Case("clip_peak", seed=606)
    codes = model.preamble_codes(23)
    case.reset()
    case.configure(16, 15, model.coeff_words_for(codes, 16))
    case.samples(4 * 260)

    # d itself saturates
    case.cfg(ADDR_SHIFT, 10, delay=2)
    case.samples(4 * 190)

    # weak preamble in weak noise, large shift
    case.noise_scale = [12.0] * 4
    case.configure(20, 12, model.coeff_words_for(codes, 20), delay=2)
    case.restart_positions()
    case.add_preamble(beam=2, start=160, codes=codes, amplitude=48.0, offset_hz=20e3)
    case.samples(4 * 330)
    return case


def case_overrun():
    case = Case("overrun", seed=707)
    codes = model.preamble_codes(29)
    case.noise_scale = [500.0] * 4
    case.reset()
    case.configure(8, 15, model.coeff_words_for(codes, 8))
    case.samples(4 * 150)
    for early in (1, 2, 3, 1, 2):
        case.sample(drop=True, early=early)
        case.samples(4 * 10 + early)
    case.samples(4 * 20)

    # resets in the cycles around an overrun pulse
    for delay in (1, 2, 3):
        case.sample(drop=True, early=1)
        case.reset(delay=delay)
        case.configure(8, 15, model.coeff_words_for(codes, 8))
        case.samples(4 * 140)
    return case


def case_first_cycle():
    case = Case("first_cycle", seed=808)
    codes = model.preamble_codes(31)
    case.noise_scale = [400.0] * 4

    # a configuration write in the first cycle after reset
    case.reset()
    case.configure(4, 14, model.coeff_words_for(codes, 4), delay=1)
    case.samples(4 * 170)

    # a sample in the first cycle after reset
    case.reset(delay=2)
    case.restart_positions()
    case.sample(delay=1)
    case.samples(4 * 170)

    # a sample and a configuration write together in the first cycle after reset
    case.reset(delay=3)
    case.restart_positions()
    case.sample(delay=1, write=(ADDR_LAG, 2))
    case.samples(4 * 140)
    return case


CASES = {
    "workload": case_workload,
    "lag_limits": case_lag_limits,
    "reset_warmup": case_reset_warmup,
    "reconfigure": case_reconfigure,
    "memory_test": case_memory_test,
    "clip_peak": case_clip_peak,
    "overrun": case_overrun,
    "first_cycle": case_first_cycle,
}


README = f"""Bench cases of subarray_corr
============================

Every file in this folder is generated by {GENERATOR} from the reference model.
Do not edit them by hand: change the generator and run it again.

Each case folder holds ``stimulus.hex`` (one operation a line), ``expect.hex``
(the correlations at 1 to 3 lanes) and ``expect_lanes4.hex`` (at 4 lanes).
Fields are separated by underscores and read with ``$readmemh``.

Stimulus line: operation, flags, delay, argument, payload bits 47:24, payload bits 23:0.

=========  =====  ====================================================================
operation  code   meaning
=========  =====  ====================================================================
sample     1      argument beam, payload in_iq and in_phasor
cfg        2      argument cfg_addr, payload cfg_wdata
idle       3      wait for the delay
reset      4      rst_n low for payload cycles
mbist      5      mbist_start pulse, then wait for mbist_done
end        f      end of the case
=========  =====  ====================================================================

The delay counts cycles after the previous operation. A sample with delay 0 follows the
previous sample by the interval (+interval, default 4 cycles). Flags: 1 the sample must be
dropped as an overrun, 2 the write restarts the warm-up, 4 samples stream during the memory
test, 8 the sample comes the delay in cycles before the interval ends (at least one cycle
after the previous sample). On a memory test, flag 1 puts the next sample in the last cycle
in which ``mbist_busy`` is high, after a bench-made sample one cycle earlier, and flag 8
leaves the test running.

Expected line: kind (1 correlation, 2 restart, 3 preamble peak, f end), index of the
stimulus line of the sample, beam, clip, I, Q.
"""


def main():
    global CASE_ROOT
    parser = argparse.ArgumentParser(description="Write the subarray_corr bench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    committed = CASE_ROOT
    if args.check:
        CASE_ROOT = tempfile.mkdtemp()
    os.makedirs(CASE_ROOT, exist_ok=True)
    with open(os.path.join(CASE_ROOT, "README.rst"), "w") as handle:
        handle.write(README)
    for name in args.names or CASES:
        case = CASES[name]()
        ops, outputs, clipped = case.write()
        ratio = peak_ratio(case)
        note = "" if ratio is None else f", weakest peak {ratio:.1f} times the strongest other"
        print(f"{name}: {ops} operations, {outputs} correlations, {clipped} clipped{note}")

    if not args.check:
        return 0
    differ = []
    for folder, _, files in os.walk(CASE_ROOT):
        for file_name in files:
            fresh = os.path.join(folder, file_name)
            relative = os.path.relpath(fresh, CASE_ROOT)
            if not filecmp.cmp(fresh, os.path.join(committed, relative), shallow=False):
                differ.append(relative)
    shutil.rmtree(CASE_ROOT)
    for relative in differ:
        print(f"{relative} differs from the generator output", file=sys.stderr)
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
