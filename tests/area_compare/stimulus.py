#!/usr/bin/env python3
import argparse
import itertools
import math
import random
import sys
import zlib


# SAMPLE DATA
def signed12(value):
    return value & 0xFFF


def pack(i, q):
    return (signed12(i) << 12) | signed12(q)


class Source:
    """Beam tags, samples and phasors for one case."""

    def __init__(self, rng):
        self.rng = rng
        self.orders = list(itertools.permutations(range(4)))
        self.pending = []
        self.beam_mode = "orders"
        self.data_mode = "random"

    def beam(self):
        mode = self.beam_mode
        if mode == "rotation":
            value = getattr(self, "last_beam", 3)
            self.last_beam = (value + 1) % 4
            return self.last_beam
        if mode == "random":
            self.last_beam = self.rng.randrange(4)
            return self.last_beam
        if mode == "runs":
            if not self.pending:
                self.pending = [self.rng.randrange(4)] * self.rng.randint(1, 6)
            self.last_beam = self.pending.pop()
            return self.last_beam
        # every order of the four beams in turn, each order once per 24
        if not self.pending:
            self.rng.shuffle(self.orders)
            self.pending = [beam for order in self.orders for beam in order][::-1]
        self.last_beam = self.pending.pop()
        return self.last_beam

    def sample(self):
        mode = self.data_mode
        if mode == "full" or (mode == "mixed" and self.rng.random() < 0.3):
            return pack(self.rng.choice([2047, -2048, -2047]), self.rng.choice([2047, -2048, -2047]))
        if mode == "small":
            return pack(self.rng.randint(-64, 63), self.rng.randint(-64, 63))
        return self.rng.getrandbits(24)

    def phasor(self):
        # No phasor component reaches -2048 (specification, Arithmetic).
        if self.rng.random() < 0.8:
            angle = 2 * math.pi * self.rng.randrange(256) / 256
            return pack(round(2047 * math.cos(angle)), -round(2047 * math.sin(angle)))
        return pack(self.rng.randint(-2047, 2047), self.rng.randint(-2047, 2047))


# PARTITION TIMELINE
class Partition:
    """Inputs of subarray_corr cycle by cycle, written as lines of the harness's file."""

    FIELDS = ("rst", "valid", "beam", "iq", "phasor", "we", "addr", "wdata", "start", "test_mode")

    def __init__(self, seed, lanes):
        self.rng = random.Random(seed)
        self.source = Source(self.rng)
        self.spacing = {1: 8, 2: 4, 3: 4, 4: 2}[lanes]
        self.cycles = []
        self.now = 0
        self.lag = 16
        self.test_mode = 0

    def at(self, cycle):
        while len(self.cycles) <= cycle:
            self.cycles.append({"test_mode": self.test_mode})
        return self.cycles[cycle]

    # EVENTS
    def sample(self, cycle, beam=None):
        entry = self.at(cycle)
        entry.update(valid=1, beam=self.source.beam() if beam is None else beam,
                     iq=self.source.sample(), phasor=self.source.phasor())

    def write(self, cycle, address, data):
        entry = self.at(cycle)
        entry.update(we=1, addr=address, wdata=data & 0xFFFFFFFF)

    def reset(self, cycle, length):
        for offset in range(length):
            self.at(cycle + offset)["rst"] = 1

    def start_test(self, cycle):
        self.at(cycle)["start"] = 1

    # CONFIGURATION WRITES
    # Bits that the cfg bus ignores carry random values.
    def lag_word(self, lag, framed):
        return (self.rng.getrandbits(24) << 8) | (framed << 7) | lag

    def restart_write(self, cycle, kind=None):
        kind = kind or self.rng.choice(["lag", "framed", "shift", "coeff"])
        if kind in ("lag", "framed"):
            self.lag = self.rng.choice([1, 2, 3, 5, 8, 15, 16, 17, 31, 32, 33, 47, 63, 64])
            self.write(cycle, 0, self.lag_word(self.lag, kind == "framed"))
        elif kind == "shift":
            self.write(cycle, 1, (self.rng.getrandbits(27) << 5) | self.rng.randint(6, 24))
        else:
            self.write(cycle, 8 + self.rng.randrange(8), self.rng.getrandbits(32))
        return kind

    def ignored_write(self, cycle):
        kind = self.rng.choice(["lag_zero", "lag_high", "other"])
        if kind == "lag_zero":
            self.write(cycle, 0, self.lag_word(0, self.rng.getrandbits(1)))
        elif kind == "lag_high":
            self.write(cycle, 0, self.lag_word(self.rng.randint(65, 127), self.rng.getrandbits(1)))
        else:
            self.write(cycle, self.rng.randint(2, 7), self.rng.getrandbits(32))

    def configure(self, cycle, lag=None, framed=None, shift=None):
        """Every setting written one cycle apart, from cycle on."""
        self.lag = lag or self.rng.choice([1, 4, 16, 31, 33, 64])
        framed = self.rng.getrandbits(1) if framed is None else framed
        shift = self.rng.randint(10, 22) if shift is None else shift
        self.write(cycle, 0, self.lag_word(self.lag, framed))
        self.write(cycle + 1, 1, (self.rng.getrandbits(27) << 5) | shift)
        for index in range(8):
            self.write(cycle + 2 + index, 8 + index, self.rng.getrandbits(32))
        return cycle + 10

    # TRAFFIC
    def traffic(self, count, gaps, start=None):
        """count samples from start (or the cursor), gaps drawn from gaps()."""
        cycle = self.now if start is None else start
        placed = []
        for _ in range(count):
            self.sample(cycle)
            placed.append(cycle)
            cycle += gaps()
        self.now = cycle
        return placed

    def clean_gap(self):
        return self.spacing + self.rng.choice([0, 0, 0, 1, 2, 5])

    def any_gap(self):
        # every length from back-to-back to well over K, now and then far longer
        if self.rng.random() < 0.9:
            return self.rng.randint(1, 4 * self.spacing + 4)
        return self.rng.randint(4 * self.spacing + 5, 80)

    def warm(self, extra=40):
        """Accepted samples until every beam has passed its warm-up and given extra correlations."""
        mode = self.source.beam_mode
        self.source.beam_mode = "orders"
        self.traffic(4 * (self.lag + 127 + extra), self.clean_gap)
        self.source.beam_mode = mode

    # OUTPUT
    def lines(self):
        rng = self.rng
        for entry in self.cycles:
            valid = entry.get("valid", 0)
            we = entry.get("we", 0)
            # Unused inputs carry random values, as a bus left anywhere would.
            fields = (
                0 if entry.get("rst") else 1,
                valid,
                entry["beam"] if valid else rng.randrange(4),
                entry["iq"] if valid else rng.getrandbits(24),
                entry["phasor"] if valid else rng.getrandbits(24),
                we,
                entry["addr"] if we else rng.randrange(16),
                entry["wdata"] if we else rng.getrandbits(32),
                entry.get("start", 0),
                0,
                entry.get("test_mode", 0),
                rng.getrandbits(6),
            )
            yield "1 %x %x %x %06x %06x %x %x %08x %x %x %x %02x" % fields


# PARTITION CASES
def part_traffic(part):
    """Long runs with every beam order, every gap length and full-scale inputs."""
    part.reset(0, 4)
    for mode, data in (("orders", "random"), ("random", "mixed"), ("rotation", "random"), ("runs", "random"),
                       ("orders", "full"), ("random", "small")):
        part.now = part.configure(part.now + 3)
        part.warm()
        part.source.beam_mode = mode
        part.source.data_mode = data
        part.traffic(3000, part.any_gap)
        part.warm(extra=10)


def part_offsets(part):
    """Accepted writes at every offset from -20 to +6 cycles of a sample in flight."""
    part.reset(0, 4)
    part.now = part.configure(4)
    part.warm()
    for offset in range(-20, 7):
        for kind in ("lag", "framed", "shift", "coeff"):
            placed = part.traffic(8, part.clean_gap)
            part.restart_write(placed[-1] + offset, kind)
            part.now = max(part.now, placed[-1] + offset + 1)
            part.warm(extra=8)


def part_restart_samples(part):
    """Samples in the restart's own cycle and one to three after it, with an earlier sample close before."""
    part.reset(0, 4)
    part.now = part.configure(4)
    part.warm()
    befores = [None, 1, 2, 3, 4, 5]
    afters = [(), (0,), (1,), (2,), (3,), (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (0, 1, 2, 3), (1, 2, 3)]
    kinds = itertools.cycle(["lag", "shift", "coeff", "framed", "coeff", "lag"])
    for before, after in itertools.product(befores, afters):
        placed = part.traffic(6, part.clean_gap)
        event = placed[-1] + part.spacing + 3
        if before is not None:
            part.sample(event - before)
        for offset in after:
            part.sample(event + offset)
        part.restart_write(event, next(kinds))
        part.now = event + 4
        part.warm(extra=6)


def part_ignored(part):
    """Ignored LAG values and other addresses at every offset, with back-to-back samples, never restarting."""
    part.reset(0, 4)
    part.now = part.configure(4)
    part.warm()
    for _ in range(400):
        placed = part.traffic(4, part.any_gap)
        part.ignored_write(placed[-1] + part.rng.randint(-6, 3))
    part.traffic(2000, part.clean_gap)


def part_memory_test(part):
    """Memory tests in mid-traffic, with writes and dense samples around each end."""
    part.reset(0, 4)
    part.now = part.configure(4)
    part.warm()
    for index in range(12):
        placed = part.traffic(10, part.clean_gap)
        start = placed[-1] + part.rng.randint(-6, 3)
        part.start_test(start)
        end = start + 2 + 2566
        # ignored samples, repeated starts and stored writes while busy
        part.traffic(400, part.any_gap, start=start + 1)
        part.start_test(start + 100 + index)
        if index % 3 == 1:
            part.restart_write(start + 300)
        part.traffic(int((end - 40 - part.now) / 6), part.any_gap)
        cycle = end - 16
        while cycle < end + 16:
            part.sample(cycle)
            cycle += part.rng.choice([1, 1, 2, 3])
        if index % 3 == 2:
            part.restart_write(end + (index // 3) - 3)
        part.now = end + 17
        part.warm(extra=6)


def part_reset(part):
    """rst_n asserted in mid-traffic, for one cycle and longer, and during a memory test."""
    part.reset(0, 4)
    part.now = part.configure(4)
    part.warm()
    for index in range(16):
        placed = part.traffic(8, part.clean_gap)
        if index % 5 == 4:
            part.start_test(placed[-1] - 3)
            placed = part.traffic(200, part.any_gap)
        length = part.rng.choice([1, 1, 2, 3, 7, 20])
        begin = placed[-1] + part.rng.randint(-10, 3)
        part.reset(begin, length)
        part.traffic(20, part.any_gap, start=begin + 1)
        if index % 2:
            part.now = part.configure(part.now + 2)
        else:
            part.lag = 16
        part.warm(extra=6)


def part_shift(part):
    """SHIFT 0 to 31 on full-scale inputs, so that d and the partial sums saturate."""
    part.reset(0, 4)
    part.now = part.configure(4, lag=1, framed=0)
    part.source.data_mode = "full"
    for shift in list(range(32)) + [0, 31, 1]:
        placed = part.traffic(4, part.clean_gap)
        part.write(placed[-1] + part.rng.randint(-3, 2), 1, (part.rng.getrandbits(27) << 5) | shift)
        part.now = placed[-1] + 3
        # Equal codes make the taps add coherently.
        if shift % 4 == 0:
            part.write(part.now, 8 + part.rng.randrange(8), part.rng.choice([0, 0x55555555, 0xFFFFFFFF]))
            part.now += 1
        part.warm(extra=10)


def part_lanes(part):
    """Traffic, restarts next to samples, a memory test and a reset at another N_LANES."""
    part.reset(0, 4)
    part.now = part.configure(4)
    part.warm()
    part.source.beam_mode = "random"
    part.traffic(1500, part.any_gap)
    for offset in range(-14, 5):
        placed = part.traffic(6, part.any_gap)
        part.restart_write(placed[-1] + offset)
        part.sample(placed[-1] + offset + part.rng.randint(0, 3))
        part.now = placed[-1] + max(offset, 3) + 1
        part.warm(extra=6)
    placed = part.traffic(10, part.clean_gap)
    part.start_test(placed[-1] - 1)
    end = placed[-1] + 1 + 2566
    part.traffic(300, part.any_gap)
    for cycle in range(end - 12, end + 12):
        if part.rng.random() < 0.6:
            part.sample(cycle)
    part.now = end + 13
    part.warm(extra=6)
    placed = part.traffic(10, part.clean_gap)
    part.reset(placed[-1] - 2, 2)
    part.now = placed[-1] + 1
    part.warm(extra=20)


def part_test_mode(part):
    """Traffic and restarts with test_mode high and scan_en low, every clock gate open."""
    part.test_mode = 1
    part_lanes(part)


PART_CASES = {
    "traffic": (part_traffic, 2),
    "offsets": (part_offsets, 2),
    "restart_samples": (part_restart_samples, 2),
    "ignored": (part_ignored, 2),
    "memory_test": (part_memory_test, 2),
    "reset": (part_reset, 2),
    "shift": (part_shift, 2),
    "lanes1": (part_lanes, 1),
    "lanes3": (part_lanes, 3),
    "lanes4": (part_lanes, 4),
}

# Outside the suite: with every clock gate held open, release 1.3 itself no longer
# gives its functional outputs, so the releases are not compared there.
EXTRA_CASES = {
    "test_mode": (part_test_mode, 2),
}

# TOP TIMELINES
CLK_NS = 7.1428

REG = {"ID": 0x00, "CTRL": 0x01, "LAG": 0x02, "SHIFT": 0x03, "THRESHOLD": 0x04, "ALPHA": 0x05,
       "CAP_DELAY": 0x06, "LOOP_GAIN": 0x07, "REPORT_DIV": 0x08, "STATUS": 0x09, "DET_IGNORED": 0x0A,
       "DROP_DET": 0x0B, "DROP_LOOP": 0x0C, "CLIP_COUNT": 0x0D, "OVERRUN": 0x0E, "CLEAR": 0x0F,
       "COEFF": 0x10, "PRE": 0x18, "NCO_FREQ": 0x20, "NCO_RATE": 0x21, "FRAME": 0x22, "CORR_COUNT": 0x24}
READABLE = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E,
            0x10, 0x13, 0x17, 0x18, 0x1F, 0x20, 0x21, 0x22, 0x24, 0x25, 0x26, 0x27, 0x23, 0x30, 0xFF]

IR_IDCODE, IR_BYPASS, IR_MBIST_START, IR_MBIST_STATUS = 0b0001, 0b1111, 0b1000, 0b1001


class Top:
    """Inputs of compass_acq: a line per clk cycle, register-port commands, rp_rst_n
    pulses and a line per tp_tck cycle."""

    def __init__(self, seed, clk_ns=CLK_NS):
        self.rng = random.Random(seed)
        self.source = Source(self.rng)
        self.clk_period = clk_ns
        self.rp_period = self.rng.choice([50.0, 49.7, 50.3, 51.1])
        self.tck_period = self.rng.choice([50.0, 48.9, 50.6])
        self.rp_phase = round(self.rng.uniform(1.0, 40.0), 3)
        self.tck_phase = round(self.rng.uniform(1.0, 40.0), 3)
        self.cycles = []
        self.now = 0
        self.commands = []          # (rp cycle wanted, write, address, data)
        self.rp_resets = []         # (first rp cycle, length)
        self.tck = []               # (trst_n, tms, tdi)
        self.tck_now = 0
        self.dm_ready_low = 0.1
        self.preamble = None
        self.lag = 16

    # TIME
    def clk_ns(self, cycle):
        return 1.0 + cycle * self.clk_period

    def rp_cycle(self, cycle):
        return int((self.clk_ns(cycle) - self.rp_phase) / self.rp_period) + 1

    def tck_cycle(self, cycle):
        return int((self.clk_ns(cycle) - self.tck_phase) / self.tck_period) + 1

    def at(self, cycle):
        while len(self.cycles) <= cycle:
            self.cycles.append({})
        return self.cycles[cycle]

    # FRONT END
    # The four buses carry one valid and beam tag, each its own sample.
    def sample(self, cycle, beam=None):
        beam = self.source.beam() if beam is None else beam
        entry = self.at(cycle)
        entry.update(valid=1, beam=beam, iq=[self.source.sample() for _ in range(4)])
        if self.preamble is not None and beam == self.preamble["beam"]:
            index = self.preamble["index"] % self.preamble["period"]
            if index < 128:
                code = self.preamble["codes"][index]
                amplitude = self.preamble["amplitude"]
                i, q = [(amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude)][code]
                noise = self.preamble["noise"]
                entry["iq"] = [pack(i + self.rng.randint(-noise, noise), q + self.rng.randint(-noise, noise))
                               for _ in range(4)]
            self.preamble["index"] += 1

    def traffic(self, cycles, gap):
        end = self.now + cycles
        while self.now < end:
            self.sample(self.now)
            self.now += gap()

    def gap(self):
        if self.rng.random() < 0.08:
            return self.rng.randint(1, 20)
        return self.rng.choice([4, 4, 4, 4, 5, 6])

    def reset(self, cycle, length):
        for offset in range(length):
            self.at(cycle + offset)["rst"] = 1

    # REGISTER PORT
    def write(self, cycle, address, data):
        self.commands.append((self.rp_cycle(cycle), 1, address, data & 0xFFFFFFFF))

    def read(self, cycle, address):
        self.commands.append((self.rp_cycle(cycle), 0, address, self.rng.getrandbits(32)))

    def rp_reset(self, cycle, length):
        self.rp_resets.append((self.rp_cycle(cycle), length))

    def restart_write(self, cycle, kind=None):
        kind = kind or self.rng.choice(["lag", "framed", "shift", "coeff"])
        if kind in ("lag", "framed"):
            self.lag = self.rng.choice([1, 8, 16, 16, 31, 32, 64])
            self.write(cycle, REG["LAG"], (self.rng.getrandbits(24) << 8) | ((kind == "framed") << 7) | self.lag)
        elif kind == "shift":
            self.write(cycle, REG["SHIFT"], self.rng.randint(14, 22))
        else:
            self.write(cycle, REG["COEFF"] + self.rng.randrange(8), self.rng.getrandbits(32))

    def ignored_write(self, cycle):
        choice = self.rng.randrange(4)
        if choice == 0:
            self.write(cycle, REG["LAG"], self.rng.getrandbits(24) << 8 | self.rng.getrandbits(1) << 7)
        elif choice == 1:
            self.write(cycle, REG["LAG"], self.rng.getrandbits(24) << 8 | self.rng.randint(65, 255))
        elif choice == 2:
            self.write(cycle, self.rng.choice([0x00, 0x09, 0x0A, 0x0D, 0x24, 0x23, 0x28, 0x40, 0xFF]),
                       self.rng.getrandbits(32))
        else:
            self.write(cycle, REG["CLEAR"], self.rng.getrandbits(32))

    def setting_write(self, cycle):
        """A write that restarts nothing: detection, capture, tracking and frame settings."""
        name = self.rng.choice(["CTRL", "THRESHOLD", "ALPHA", "CAP_DELAY", "LOOP_GAIN", "REPORT_DIV", "PRE",
                                "NCO_FREQ", "NCO_RATE", "FRAME", "CLEAR"])
        values = {
            "CTRL": lambda: self.rng.choice([7, 7, 3, 1, 5, 0]),
            "THRESHOLD": lambda: self.rng.choice([18, 20, 24, 32, 64]),
            "ALPHA": lambda: self.rng.randint(2, 8),
            "CAP_DELAY": lambda: self.rng.randint(160, 600),
            "LOOP_GAIN": lambda: (self.rng.randint(4, 12) << 8) | self.rng.randint(2, 10),
            "REPORT_DIV": lambda: self.rng.choice([0, 1, 2, 16]),
            "PRE": lambda: self.rng.getrandbits(32),
            "NCO_FREQ": lambda: self.rng.randint(-4000, 4000),
            "NCO_RATE": lambda: self.rng.randint(-3000, 3000),
            "FRAME": lambda: self.rng.choice([0, 0, (self.rng.randint(1, 15) << 16) | self.rng.randint(200, 600)]),
            "CLEAR": lambda: 0,
        }
        address = REG[name] + (self.rng.randrange(8) if name == "PRE" else 0)
        self.write(cycle, address, values[name]() | (self.rng.getrandbits(8) << 24 if name == "CTRL" else 0))

    def setup(self, cycle, frame=0):
        """Detection, capture and tracking on, with a preamble on one beam that the coefficients match."""
        lag = self.lag = self.rng.choice([8, 16, 32])
        codes = [self.rng.randrange(4) for _ in range(128)]
        coeff = [((codes[127 - k - lag] - codes[127 - k]) % 4) if 127 - k >= lag else 0 for k in range(128)]
        period = self.rng.choice([256, 320, 400])
        self.preamble = {"beam": self.rng.randrange(4), "codes": codes, "period": period, "index": 0,
                         "amplitude": 1200, "noise": 300}
        self.source.data_mode = "small"
        writes = [(REG["LAG"], lag), (REG["SHIFT"], 16), (REG["THRESHOLD"], 24), (REG["ALPHA"], 5),
                  (REG["CAP_DELAY"], period - 127), (REG["LOOP_GAIN"], 0x0608), (REG["REPORT_DIV"], 2),
                  (REG["FRAME"], frame and ((4 << 16) | period))]
        writes += [(REG["COEFF"] + i, sum(coeff[16 * i + j] << (2 * j) for j in range(16))) for i in range(8)]
        writes += [(REG["PRE"] + i, sum(codes[16 * i + j] << (2 * j) for j in range(16))) for i in range(8)]
        writes += [(REG["CTRL"], 7)]
        for address, data in writes:
            self.write(cycle, address, data)

    def read_all(self, cycle):
        for address in self.rng.sample(READABLE, 8):
            self.read(cycle, address)

    # TAP
    def tap(self, tms, tdi=0, trst_n=1):
        self.tck.append((trst_n, tms, tdi))

    def tap_until(self, cycle):
        while len(self.tck) < self.tck_cycle(cycle):
            self.tap(0)

    def tap_reset(self, length):
        for _ in range(length):
            self.tap(1, trst_n=0)
        # The TAP ignores tp_tms on the two edges after tp_trst_n ends.
        for _ in range(3):
            self.tap(1)
        self.tap(0)

    def scan(self, ir, code, bits):
        """From Run-Test/Idle through Shift-IR or Shift-DR and back, bits first bit first."""
        self.tap(1)
        if ir:
            self.tap(1)
        self.tap(0)
        self.tap(0)
        for index, bit in enumerate(bits):
            self.tap(int(index == len(bits) - 1), bit)
        self.tap(1)
        self.tap(0)

    def instruction(self, code):
        self.scan(True, code, [(code >> bit) & 1 for bit in range(4)])

    def data(self, bits):
        self.scan(False, 0, bits)

    def memory_test(self, cycle, polls=0):
        self.tap_until(cycle)
        self.instruction(IR_MBIST_START)
        self.data([1])
        self.instruction(IR_MBIST_STATUS)
        for _ in range(polls):
            self.data([0] * 16)
            self.tap(0)
            self.tap(0)

    def tap_traffic(self, cycle):
        self.tap_until(cycle)
        choice = self.rng.randrange(3)
        if choice == 0:
            self.instruction(IR_IDCODE)
            self.data([self.rng.getrandbits(1) for _ in range(34)])
        elif choice == 1:
            self.instruction(self.rng.choice([IR_BYPASS, 0b0110, 0b0000]))
            self.data([self.rng.getrandbits(1) for _ in range(9)])
        else:
            self.instruction(IR_MBIST_STATUS)
            self.data([0] * 16)

    # OUTPUT
    def write_files(self, stem):
        rng = self.rng
        with open(stem + ".clk", "w") as handle:
            for entry in self.cycles:
                valid = entry.get("valid", 0)
                iq = entry["iq"] if valid else [rng.getrandbits(24) for _ in range(4)]
                ready = 0 if rng.random() < self.dm_ready_low else 1
                handle.write("1 %x %x %x %06x %06x %06x %06x %x\n" % (
                    0 if entry.get("rst") else 1, valid, entry.get("beam", rng.randrange(4)), *iq, ready))
        with open(stem + ".rp", "w") as handle:
            for wanted, write, address, data in sorted(self.commands, key=lambda command: command[0]):
                handle.write("%d %x %x %08x\n" % (wanted, write, address, data))
        with open(stem + ".rst", "w") as handle:
            for start, length in sorted(self.rp_resets):
                handle.write("%d %d\n" % (start, length))
        with open(stem + ".tck", "w") as handle:
            for trst_n, tms, tdi in self.tck:
                handle.write("1 %x %x %x\n" % (trst_n, tms, tdi))
        with open(stem + ".f", "w") as handle:
            for name in ("clk", "rp", "tck"):
                handle.write("+%s_file=%s.%s\n" % (name, stem, name))
            handle.write("+reset_file=%s.rst\n" % stem)
            handle.write("+clk_period=%s\n+rp_period=%s\n+tck_period=%s\n+rp_phase=%s\n+tck_phase=%s\n" % (
                self.clk_period, self.rp_period, self.tck_period, self.rp_phase, self.tck_phase))


def top_start(top, frame=0):
    # The harness asserts every reset before the first edge, and the files release them.
    top.reset(0, 30)
    top.rp_resets.append((1, 6))
    top.tap_reset(4)
    top.instruction(IR_IDCODE)
    top.data([0] * 32)
    top.now = 60
    top.setup(top.now + 200, frame)
    top.traffic(4000, top.gap)


# TOP CASES
def top_traffic(top):
    """Samples with every order and gap, detections, captures and the loop, and register writes of every kind."""
    top_start(top)
    for phase in range(6):
        top.source.beam_mode = ["orders", "random", "runs", "rotation", "orders", "random"][phase]
        top.traffic(14000, top.gap)
        for _ in range(6):
            top.setting_write(top.now - top.rng.randint(0, 13000))
            top.ignored_write(top.now - top.rng.randint(0, 13000))
        top.read_all(top.now - 2000)
        top.tap_traffic(top.now - 5000)
        if phase % 2:
            top.restart_write(top.now - top.rng.randint(500, 1000))
    top.traffic(6000, top.gap)
    top.read_all(top.now - 3000)


def top_restarts(top):
    """Restarting writes in mid-traffic, close together and apart, inside bursts that break the spacing."""
    top_start(top)
    for index in range(24):
        top.traffic(600 if index % 3 else 5000, top.gap)
        # The write reaches the partitions somewhere in the burst around it.
        top.restart_write(top.now + 300)
        if index % 4 == 0:
            top.ignored_write(top.now + 320)
        for cycle in range(top.now, top.now + 600):
            if top.rng.random() < 0.4:
                top.sample(cycle)
        top.now += 600
    top.traffic(12000, top.gap)
    top.read_all(top.now - 3000)


def top_resets(top):
    """rst_n, rp_rst_n and tp_trst_n each asserted alone in mid-traffic, in a transfer and in a scan."""
    top_start(top)
    for index in range(9):
        top.traffic(6000, top.gap)
        when = top.now - top.rng.randint(200, 2000)
        for _ in range(3):
            top.setting_write(when)
            top.read(when, top.rng.choice(READABLE))
        which = index % 3
        if which == 0:
            top.reset(when + top.rng.randint(0, 60), top.rng.choice([1, 3, 20, 90]))
            if index % 2 == 0:
                top.setup(when + 400)
        elif which == 1:
            top.rp_reset(when + top.rng.randint(0, 60), top.rng.choice([1, 2, 5]))
        else:
            top.tap_until(when)
            top.instruction(IR_MBIST_STATUS)
            top.tap(1)
            top.tap(0)
            top.tap(0)
            for bit in range(top.rng.randint(0, 12)):
                top.tap(0, 1)
            top.tap_reset(top.rng.choice([1, 2, 4]))
            top.tap_traffic(when + 300)
    top.traffic(12000, top.gap)
    top.read_all(top.now - 3000)


def top_memory_test(top):
    """Memory tests over the TAP in mid-traffic, with writes, a second start, and a reset of each kind during a test."""
    top_start(top)
    for index in range(5):
        top.traffic(9000, top.gap)
        start = top.now - 8000
        top.memory_test(start, polls=top.rng.randint(2, 10))
        top.restart_write(start + 800)
        top.setting_write(start + 900)
        top.read(start + 1000, REG["STATUS"])
        if index == 1:
            top.memory_test(start + 600)
        if index == 2:
            top.tap_reset(2)
        if index == 3:
            top.reset(start + 1200, 5)
            top.setup(start + 2000)
        if index == 4:
            top.rp_reset(start + 1000, 3)
    top.traffic(12000, top.gap)
    top.read_all(top.now - 3000)


def top_framed(top):
    """FRAMED windows and the frame gate with the tracking loop on a repeated preamble."""
    top_start(top, frame=1)
    top.write(300, REG["LAG"], (1 << 7) | top.lag)
    for index in range(4):
        top.traffic(16000, top.gap)
        when = top.now - top.rng.randint(3000, 15000)
        if index == 1:
            top.write(when, REG["LAG"], top.lag)
        elif index == 2:
            top.write(when, REG["LAG"], (1 << 7) | top.lag)
        top.write(when + 100, REG["FRAME"], (top.rng.randint(1, 15) << 16) | top.preamble["period"])
        top.write(when + 200, REG["NCO_RATE"], top.rng.randint(-2000, 2000))
        top.read_all(top.now - 1000)
    top.traffic(8000, top.gap)


TOP_CASES = {
    "top_traffic": (top_traffic, 2),
    "top_restarts": (top_restarts, 2),
    "top_resets": (top_resets, 2),
    "top_memory_test": (top_memory_test, 2),
    "top_framed": (top_framed, 2),
}


def case_seed(seed, name):
    return zlib.crc32(f"{seed}:{name}".encode())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("list")
    command.add_argument("level", choices=["part", "top"])
    command.add_argument("--all", action="store_true", help="with the cases outside the suite")
    command = commands.add_parser("part")
    command.add_argument("case", choices=sorted({**PART_CASES, **EXTRA_CASES}))
    command.add_argument("out")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("top")
    command.add_argument("case", choices=sorted(TOP_CASES))
    command.add_argument("stem", help="path and stem of the files .clk, .rp, .rst, .tck and .f")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--clk-ns", type=float, default=CLK_NS, help="clk period that times the other clocks' commands")
    args = parser.parse_args()

    if args.command == "list":
        cases = PART_CASES if args.level == "part" else TOP_CASES
        if args.all and args.level == "part":
            cases = {**PART_CASES, **EXTRA_CASES}
        for name, (function, lanes) in cases.items():
            print(name, lanes)
        return 0

    if args.command == "top":
        function, _ = TOP_CASES[args.case]
        top = Top(case_seed(args.seed, args.case), args.clk_ns)
        function(top)
        top.write_files(args.stem)
        return 0

    function, lanes = {**PART_CASES, **EXTRA_CASES}[args.case]
    part = Partition(case_seed(args.seed, args.case), lanes)
    function(part)
    with open(args.out, "w") as handle:
        for line in part.lines():
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
