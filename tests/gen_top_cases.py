#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import compass_model as model  # noqa: E402

CASE_ROOT = os.path.join(ROOT, "tests", "cases", "compass_acq")

REG = model.REGISTERS
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# ACTION CODES
OP_WRITE = 1
OP_READ = 2
OP_RANGE = 3
OP_RECORDS = 4
OP_FIELD = 5
OP_RESET = 6
OP_READY = 7
OP_POLL = 8
OP_ARM = 9
OP_MBIST = 10
OP_IDLE = 11
OP_RESTART = 12

DRAIN = 1

READY_ALWAYS = 0
READY_LOW = 1
READY_TOGGLE = 2
READY_RANDOM = 3

FIELD_TYPE = 0
FIELD_BEAM = 1
FIELD_POWER = 2
FIELD_N_PEAK = 3
FIELD_F_EST = 4
FIELD_S = 5

# record masks
MASK_NO_PEAK = MASK64 & ~0xFFFF
MASK_BEAM_ONLY = 0xF << 60 | 3 << 58

STATUS_ARMED = 1 << 2
STATUS_CAPTURING = 1 << 3
STATUS_REFINING = 1 << 4

RECORD_TIMEOUT = 40000          # clk cycles
F_TOLERANCE = 300               # refined frequency against the applied offset, NCO units (2.5 kHz)
NOISE = 150.0                   # per component, for detection cases
STRONG = 900.0                  # preamble amplitude
WEAK = 60.0                     # a preamble that never crosses the threshold
FULL_SCALE = 900.0              # per component, clipped to 12 bits


class TopCase:
    """Samples, register actions and expected records of one bench case."""

    def __init__(self, name, seed, refine_delay=0, cycles_per_push=4):
        self.name = name
        self.rng = random.Random(seed)
        self.top = model.Top(refine_delay=refine_delay, cycles_per_push=cycles_per_push)
        self.refine_delay = refine_delay
        self.samples = []
        self.actions = []
        self.records = []
        self.bsel = []
        self.params = []
        self.preamble_words = [[0] * 4 for _ in range(128)]
        self.beam = 0
        self.index = [0] * 4
        self.sub_phase = [self.rng.uniform(0, 2 * math.pi) for _ in range(4)]
        self.noise = 0.0
        self.scheduled = []
        self.events = []
        self.codes = model.preamble_codes(seed)

    # ACTIONS
    def action(self, op, flags=0, index=0, a0=0, a1=0, a2=0):
        self.actions.append((len(self.samples), op, flags, index, a0 & MASK32, a1 & MASK32, a2 & MASK32))

    def write(self, name, value, drain=True):
        self.action(OP_WRITE, DRAIN if drain else 0, a0=REG[name], a2=value)
        self.top.write(REG[name], value)

    def read(self, name, mask=MASK32):
        self.action(OP_READ, DRAIN, a0=REG[name], a1=mask, a2=self.top.read(REG[name]))

    def read_range(self, name, low, high, width=32, drain=True):
        self.action(OP_RANGE, DRAIN if drain else 0, index=width if width < 32 else 0, a0=REG[name],
                    a1=low, a2=high)

    def expect_records(self, drain=False, timeout=RECORD_TIMEOUT):
        self.action(OP_RECORDS, DRAIN if drain else 0, a1=timeout, a2=len(self.records))

    def field(self, record, field, low, high):
        self.action(OP_FIELD, index=record, a0=field, a1=low, a2=high)

    def configure(self, lag, shift, threshold, ctrl, cap_delay=None, extra=()):
        self.write("LAG", lag)
        self.write("SHIFT", shift)
        self.write("THRESHOLD", threshold)
        for index, word in enumerate(model.coeff_words_for(self.codes, lag)):
            self.write(f"COEFF{index}", word)
        for index, word in enumerate(model.pre_words(self.codes)):
            self.write(f"PRE{index}", word)
        if cap_delay is not None:
            self.write("CAP_DELAY", cap_delay)
        for name, value in extra:
            self.write(name, value)
        self.write("CTRL", ctrl)

    # SIGNAL
    def schedule(self, beam, start, amplitude, offset_hz=0.0):
        """A preamble on a beam from its sample index start (counted from the case start)."""
        phase = self.rng.uniform(0, 2 * math.pi)
        tone = model.tone_preamble(self.codes, amplitude, offset_hz, phase, start)
        self.scheduled.append((beam, start, tone))

    def schedule_tone(self, beam, start, length, amplitude, offset_hz):
        """A steady carrier on a beam for length samples from its sample index start."""
        phase = self.rng.uniform(0, 2 * math.pi)
        tone = model.tone_preamble([0] * length, amplitude, offset_hz, phase, start)
        self.scheduled.append((beam, start, tone))

    def sample_words(self, beam, n):
        words = []
        for subarray in range(4):
            value = 0j
            if self.noise > 0:
                value += model.noise_complex(self.rng, self.noise)
            for pre_beam, start, tone in self.scheduled:
                if pre_beam == beam and start <= n < start + len(tone):
                    value += tone[n - start] * complex(math.cos(self.sub_phase[subarray]),
                                                       math.sin(self.sub_phase[subarray]))
            words.append(model.to_iq24(value))
        return words

    def push(self, beam, words, early=False, next_cycle=False):
        self.samples.append((beam, words, int(early) | int(next_cycle) << 1))
        last_refine = self.top.last_refine
        for event in self.top.push_samples(beam, words, 3 if early else 1 if next_cycle else None):
            if event[0] == "record":
                self.records.append((MASK64, event[1]))
            elif event[0] == "bsel":
                self.bsel.append(event[1])
            else:
                self.events.append((len(self.samples), event))

        # The specification gives no length for the refinement, so the samples wait where the
        # model ends it until the block's STATUS shows it ended too.
        if self.top.last_refine is not last_refine:
            self.action(OP_POLL, DRAIN, index=400, a0=REG["STATUS"], a1=STATUS_REFINING, a2=0)

    def stream(self, steps, early_at=None):
        """Steps of the four-beam round robin; step early_at comes three cycles after the last."""
        for step in range(steps):
            beam = self.beam
            self.push(beam, self.sample_words(beam, self.index[beam]), step == early_at)
            self.index[beam] += 1
            self.beam = (beam + 1) & 3

    def extra(self, beam, words):
        """A spurious sample three cycles after the last, which the partitions drop."""
        self.push(beam, words, True)

    def restart_pair(self, name, value):
        """A restarting write between two samples one cycle apart: the restart meets the second."""
        self.action(OP_RESTART, DRAIN, a0=REG[name], a2=value)
        self.stream(1)
        self.top.write(REG[name], value)
        beam = self.beam
        self.push(beam, self.sample_words(beam, self.index[beam]), next_cycle=True)
        self.index[beam] += 1
        self.beam = (beam + 1) & 3

    def stream_to(self, beam, n):
        """Stream until beam has had n samples."""
        while self.index[beam] < n:
            self.stream(1)

    def relax_records(self, first, mask):
        for number in range(first, len(self.records)):
            self.records[number] = (mask, self.records[number][1])

    # RESULTS
    def ref_fields(self):
        out = []
        for _, word in self.records:
            fields = model.decode_record(word)
            if fields["type"] == model.RECORD_REF:
                out.append(fields)
        return out

    def check_refined(self, offset_hz, count=None):
        """FIELD actions holding the first count REF records to the applied offset."""
        applied = model.hz_to_nco(offset_hz)
        tolerance = F_TOLERANCE
        checked = 0
        for number, (_, word) in enumerate(self.records):
            fields = model.decode_record(word)
            if fields["type"] != model.RECORD_REF or (count is not None and checked == count):
                continue
            checked += 1
            if abs(fields["f_est"] - applied) > tolerance:
                raise ValueError(f"{self.name}: model f_est {fields['f_est']} is off {applied} by more than "
                                 f"{tolerance}")
            self.field(number, FIELD_F_EST, applied - tolerance, applied + tolerance)
        return applied, tolerance

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        note = "// Generated by tests/gen_top_cases.py from the reference model.\n"
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            handle.write(note)
            handle.write(f"{len(self.samples):025x}\n")
            for beam, words, flags in self.samples:
                handle.write(f"{beam | flags << 2:x}_" + "_".join(f"{word:06x}" for word in reversed(words)) + "\n")
        with open(os.path.join(folder, "actions.hex"), "w") as handle:
            handle.write(note)
            handle.write(f"{len(self.actions):040x}\n")
            for at, op, flags, index, a0, a1, a2 in self.actions:
                handle.write(f"{at:08x}_{op:02x}_{flags:02x}_{index:04x}_{a0:08x}_{a1:08x}_{a2:08x}\n")
        with open(os.path.join(folder, "records.hex"), "w") as handle:
            handle.write(note)
            handle.write(f"{len(self.records):032x}\n")
            for mask, word in self.records:
                handle.write(f"{mask:016x}_{word:016x}\n")
        with open(os.path.join(folder, "bsel.hex"), "w") as handle:
            handle.write(note)
            handle.write(f"{len(self.bsel):02x}\n")
            for beam in self.bsel:
                handle.write(f"{beam:02x}\n")
        with open(os.path.join(folder, "params.hex"), "w") as handle:
            handle.write(note)
            handle.write(f"{len(self.params):08x}\n")
            for value in self.params:
                handle.write(f"{value & MASK32:08x}\n")
        with open(os.path.join(folder, "preamble.hex"), "w") as handle:
            handle.write(note)
            handle.write(f"{128:024x}\n")
            for words in self.preamble_words:
                handle.write("_".join(f"{word:06x}" for word in reversed(words)) + "\n")

    def summary(self):
        kinds = {}
        for _, word in self.records:
            kind = model.decode_record(word)["type"]
            kinds[kind] = kinds.get(kind, 0) + 1
        ignored = sum(1 for _, event in self.events if event[0] == "ignored")
        return (f"{len(self.samples)} samples, {len(self.actions)} actions, DET {kinds.get(1, 0)}, "
                f"REF {kinds.get(2, 0)}, LOOP {kinds.get(3, 0)}, ignored {ignored}, beam selections "
                f"{len(self.bsel)}")


def preamble_table(case, amplitude, offset_hz):
    """Noise-free preamble words for the bench's own traffic, one phase per subarray."""
    tone = model.tone_preamble(case.codes, amplitude, offset_hz, case.rng.uniform(0, 2 * math.pi))
    table = []
    for n in range(128):
        table.append([model.to_iq24(tone[n] * complex(math.cos(case.sub_phase[k]), math.sin(case.sub_phase[k])))
                      for k in range(4)])
    return table


def clean_peak_power(case, lag, shift, amplitude, offset_hz=0.0):
    """P of a noise-free preamble at its last sample, for the bench's lower bound."""
    top = model.Top()
    top.write(REG["LAG"], lag)
    top.write(REG["SHIFT"], shift)
    for index, word in enumerate(model.coeff_words_for(case.codes, lag)):
        top.write(REG["COEFF0"] + index, word)
    best = 0
    for n in range(lag + 128 + 64):
        for beam in range(4):
            words = [0] * 4
            if beam == 0 and 64 <= n < 192:
                words = case.preamble_words[n - 64]
            top.push_samples(beam, words)
            if beam == 0 and top.last_combined is not None:
                best = max(best, top.last_combined[3])
    return best


# CASES

def case_capture():
    """Detection, beam select, capture of the next preamble and refinement (no loop)."""
    frame = 320
    offset_hz = 40e3
    case = TopCase("capture", 11, refine_delay=128)
    case.noise = NOISE
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN, cap_delay=frame - 127)
    for start in (200, 200 + frame, 200 + 2 * frame):
        case.schedule(2, start, 0.85 * STRONG, offset_hz)

    # A stronger preamble on beam 1 peaks while beam 2's next preamble is captured, so the search
    # ends on it about eight samples after the capture. The refinement reads 512 captured words and
    # is still running then, and the model holds it for 32 samples of each beam.
    case.schedule(1, 400, STRONG, -15e3)

    # the samples wait for each refinement, whose length the model does not give
    case.stream_to(2, 200 + frame + 180)
    case.expect_records(drain=True)
    case.stream_to(2, 200 + 2 * frame + 180)
    case.expect_records(drain=True)
    case.stream_to(2, 200 + 2 * frame + 350)
    case.check_refined(offset_hz, count=1)
    for name in ("DET_IGNORED", "DROP_DET", "DROP_LOOP", "CLIP_COUNT", "OVERRUN", "STATUS"):
        case.read(name)
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")
    return case


def case_warmup():
    """Reset in mid-traffic with a preamble in the warm-up, noise alone, lag changes to 64 and 1."""
    case = TopCase("warmup", 23)
    case.noise = NOISE
    ctrl = model.CTRL_SEARCH_EN
    case.configure(16, 18, 0xFF, ctrl)

    # noise alone
    case.stream(4 * 260)
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")
    case.expect_records()

    # reset in mid-traffic, set up again, a preamble inside the warm-up
    case.action(OP_RESET, DRAIN, a2=20)
    case.top = model.Top()
    case.configure(16, 18, 0xFF, ctrl)
    start = case.index[3] + 8
    case.schedule(3, start, STRONG)
    case.stream_to(3, start + 300)
    case.read("STATUS")
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")
    case.expect_records()

    # lag 64, then a preamble after the warm-up
    case.configure(64, 18, 0xFF, ctrl)
    start = case.index[0] + 64 + 127 + 40
    case.schedule(0, start, STRONG)
    case.stream_to(0, start + 128 + 200)
    case.expect_records()

    # lag 1
    case.configure(1, 18, 0xFF, ctrl)
    start = case.index[1] + 1 + 127 + 40
    case.schedule(1, start, STRONG)
    case.stream_to(1, start + 128 + 200)
    case.expect_records()
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")

    # a lag change while samples flow: the restart lands within the handshake, so the count is a range
    case.write("LAG", 16, drain=False)
    case.stream(4 * 400)
    expected = case.top.read(REG["CORR_COUNT0"])
    case.read_range("CORR_COUNT0", expected - 16, expected)
    case.read("LAG")
    case.expect_records()
    return case


def case_shift():
    """Clipping at full scale, a weak preamble at a larger shift, and a shift change on seeded floors."""
    case = TopCase("shift", 37)
    ctrl = model.CTRL_SEARCH_EN

    # full-scale noise, small shift, and one sample too early for the partitions
    case.noise = FULL_SCALE
    case.configure(16, 8, 0xFF, ctrl)
    case.stream(4 * 300, early_at=4 * 250 + 1)
    case.read("CLIP_COUNT")
    case.read("OVERRUN")
    case.read("STATUS")
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")
    case.expect_records()
    case.write("CLEAR", 1)
    case.read("CLIP_COUNT")
    case.read("OVERRUN")

    # weak preamble in noise
    case.noise = 2 * NOISE
    case.configure(16, 16, 0xC0, ctrl)
    start = case.index[2] + 200
    case.schedule(2, start, 200)
    case.stream_to(2, start + 128 + 200)
    case.expect_records()

    # floors seeded at shift 19, then shift 16: the combiner seeds again, so noise stays below threshold
    case.write("THRESHOLD", 0xFF)
    case.write("SHIFT", 19)
    case.stream(4 * 400)
    case.write("SHIFT", 16)
    case.stream(4 * 400)
    case.expect_records()

    # the same change while samples flow
    case.write("SHIFT", 19, drain=False)
    case.stream(4 * 400)
    case.write("SHIFT", 16, drain=False)
    case.stream(4 * 400)
    case.read("CLIP_COUNT")
    case.read("SHIFT")
    case.expect_records()
    return case


def case_stream():
    """Records held by dm_ready through a detection and a refinement, and DET drops."""
    frame = 320
    offset_hz = 25e3
    case = TopCase("stream", 41)
    case.noise = NOISE
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN, cap_delay=frame - 127)
    for start in (200, 200 + frame):
        case.schedule(2, start, STRONG, offset_hz)
    case.schedule(0, 200 + frame + 150, STRONG)

    # Ready is low through the detection, the capture, the refinement and two more detections. The
    # capture is switched off once it runs.
    case.stream_to(2, 150)
    case.action(OP_READY, a2=READY_LOW)
    case.top.set_ready(False)
    case.stream_to(2, 200 + frame + 8)
    case.write("CTRL", model.CTRL_SEARCH_EN)
    case.stream_to(0, 200 + frame + 150 + 128 + 200)
    case.action(OP_READY, a2=READY_RANDOM)
    for event in case.top.set_ready(True):
        if event[0] == "record":
            case.records.append((MASK64, event[1]))
    case.stream(4 * 20)
    case.expect_records()
    case.check_refined(offset_hz, count=1)
    case.read("DET_IGNORED")

    # Eight detections against a stalled stream with the capture off. Four DET records wait
    # beyond the holding register, a fifth waits in it, and DROP_DET counts the other three.
    case.write("CTRL", model.CTRL_SEARCH_EN)
    case.write("CLEAR", 1)
    case.action(OP_READY, a2=READY_LOW)
    case.top.set_ready(False)
    base = max(case.index)
    for number, beam in enumerate((1, 3, 0, 2, 1, 3, 0, 2)):
        case.schedule(beam, base + 40 + 300 * number, STRONG)
    case.stream(4 * (8 * 300 + 200))
    case.read("DROP_DET")
    case.action(OP_READY, DRAIN, a2=READY_TOGGLE)
    for event in case.top.set_ready(True):
        if event[0] == "record":
            case.records.append((MASK64, event[1]))
    case.action(OP_IDLE, a2=400)
    case.expect_records()
    case.action(OP_READY, a2=READY_ALWAYS)
    case.read("DROP_DET")
    case.read("DET_IGNORED")
    return case


def case_loop():
    """Loop updates from the hits of a turned preamble on the selected beam, compared exactly."""
    frame = 320
    case = TopCase("loop", 89)
    case.noise = NOISE
    case.configure(16, 18, 0xFF, model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN,
                   extra=(("LOOP_GAIN", 0x1F0B), ("REPORT_DIV", 1)))

    # At 68 kHz the lag-16 products turn by about 45 degrees, so every hit has a positive error
    # of up to about 12,000 and C_Q is large. The first preamble's detection selects beam 2, and
    # the peaks of the next two give the updates, because every hit raises the floor and the
    # weaker hits around a peak then fall below it. KF = 11 adds e/2048 to freq and keeps the rest
    # in its fraction, and KR = 31 leaves rate at 0. The small frequency keeps phase[31:24] at 0,
    # so every phasor is (2047, 0) and the model is exact.
    for start in (200, 200 + frame, 200 + 2 * frame):
        case.schedule(2, start, 800, 68e3)
    case.stream_to(2, 200 + 2 * frame + 128 + 140)
    case.expect_records()
    case.read("NCO_FREQ")
    case.read("NCO_RATE")
    case.read("DROP_LOOP")

    updates = [event for _, event in case.records if model.decode_record(event)["type"] == model.RECORD_LOOP]
    if len(updates) < 2 or not 0 < case.top.freq < 32 or case.top.rate != 0:
        raise ValueError(f"{case.name}: expected loop updates with a small positive frequency")
    return case


def case_capture_overrun():
    """A spurious sample of the armed beam between a detection and the next preamble."""
    frame = 320
    offset_hz = 40e3
    case = TopCase("capture_overrun", 13, refine_delay=128)
    case.noise = NOISE
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN, cap_delay=frame - 127)
    for start in (200, 200 + frame):
        case.schedule(2, start, STRONG, offset_hz)

    # The partitions drop the spurious sample, and the capture must not count it either, or it
    # starts one sample early and the refinement runs on a shifted preamble.
    case.stream_to(2, 200 + 127 + 150)
    if case.top.capture_state != "armed" or case.beam != 3:
        raise ValueError(f"{case.name}: the capture is not armed where the spurious sample goes")
    case.extra(2, case.sample_words(3, 0))
    case.stream_to(2, 200 + frame + 180)
    case.expect_records(drain=True)
    case.check_refined(offset_hz, count=1)
    case.read("OVERRUN")
    case.read("STATUS")
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")
    if case.top.read(REG["OVERRUN"]) != 4 or case.top.sample_count != case.top.partitions[0].count:
        raise ValueError(f"{case.name}: the model's capture and partitions count different samples")
    return case


def case_restart_pair():
    """A LAG write with the capture armed, whose restart meets a sample of the armed beam."""
    frame = 320
    offset_hz = 40e3
    case = TopCase("restart_pair", 19, refine_delay=128)
    case.noise = NOISE
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN, cap_delay=frame - 127)
    case.schedule(2, 200, STRONG, offset_hz)

    # The write waits a cycle for the sample of beam 1 and then meets beam 2's, which is n = 0
    # of the new run in the partitions and the capture alike. The armed start is reached
    # counting from it, and the next preamble is placed there.
    case.stream_to(2, 200 + 127 + 150)
    while case.beam != 1:
        case.stream(1)
    if case.top.capture_state != "armed":
        raise ValueError(f"{case.name}: the capture is not armed at the restart")
    first = case.index[2]
    case.restart_pair("LAG", 16)
    start = case.top.capture_start
    case.schedule(2, first + start, STRONG, offset_hz)
    case.stream_to(2, first + start + 128 + 180)
    case.expect_records(drain=True)
    case.check_refined(offset_hz, count=1)
    for name in ("OVERRUN", "DET_IGNORED", "STATUS"):
        case.read(name)
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")

    detections = [model.decode_record(word) for _, word in case.records]
    detections = [fields for fields in detections if fields["type"] == model.RECORD_DET]
    if (case.top.read(REG["OVERRUN"]) != 0 or len(detections) != 2 or detections[1]["n_peak"] != start + 127
            or case.top.sample_count != case.top.partitions[0].count):
        raise ValueError(f"{case.name}: the sample that meets the restart is not n = 0 of the new run")
    return case


def case_window_overrun():
    """Spurious samples of the armed beam and of another beam inside the capture window."""
    frame = 320
    offset_hz = 40e3
    case = TopCase("window_overrun", 29, refine_delay=128)
    case.noise = NOISE
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN, cap_delay=frame - 127)
    for start in (200, 200 + frame):
        case.schedule(2, start, STRONG, offset_hz)

    # Both come three cycles after a sample, so the partitions drop them, and the capture must
    # skip them, or the window shifts by a sample from there on.
    for at, beam in ((50, 2), (90, 1)):
        case.stream_to(2, 200 + frame + at)
        if case.top.capture_state != "capturing":
            raise ValueError(f"{case.name}: the spurious sample of beam {beam} falls outside the window")
        case.extra(beam, [model.pack_iq(900, -900)] * 4)
    case.stream_to(2, 200 + frame + 180)
    case.expect_records(drain=True)
    case.check_refined(offset_hz, count=1)
    case.read("OVERRUN")
    case.read("STATUS")
    for beam in range(4):
        case.read(f"CORR_COUNT{beam}")
    if case.top.read(REG["OVERRUN"]) != 8 or case.top.sample_count != case.top.partitions[0].count:
        raise ValueError(f"{case.name}: the model's capture and partitions count different samples")
    return case


def case_loop_hold():
    """Loop hold by samples after NCO_FREQ writes, with the selected beam at 32 cycles per sample."""
    lag = 16
    case = TopCase("loop_hold", 31, cycles_per_push=8)
    case.noise = NOISE
    for name, value in (("LAG", lag), ("SHIFT", 14), ("THRESHOLD", 0xFF), ("ALPHA", 15),
                        ("LOOP_GAIN", 0x0C18), ("REPORT_DIV", 1)):
        case.write(name, value)
    case.params = [8]

    # COEFF stays 0, so a steady carrier on beam 0, the selected beam, adds up in phase, and with
    # ALPHA 15 the floor stays at the noise, so it hits from a few samples after it enters the
    # window, with a positive error. freq = -1 keeps the phasor at angle 255 to the end, so the
    # model is exact. KF 24 leaves freq there, and KR 12 adds e/16, rounded down, to rate.
    case.stream(4 * 200)
    case.write("CTRL", model.CTRL_LOOP_EN)
    case.write("NCO_FREQ", 0xFFFFFF)
    first = case.index[0]
    again = first + 60
    end = again + lag + 127
    case.schedule_tone(0, first, end + 8 - first, 200.0, 20e3)
    case.stream_to(0, again)

    # The second write starts the hold again. Beam 0 hits just before and after its end, and
    # a rate write after it holds nothing. From end + 60 a LOOP record follows every third update.
    case.write("NCO_FREQ", 0xFFFFFF)
    taken = {}
    divided = None
    while case.index[0] < end + 200:
        if case.index[0] == end + 30 and case.beam == 0:
            case.write("NCO_RATE", 1000)
        if case.index[0] == end + 60 and case.beam == 0:
            case.write("REPORT_DIV", 3)
            divided = len(taken)
        beam = case.beam
        case.stream(1)
        combined = case.top.last_combined
        if beam == 0 and combined is not None and combined[4]:
            taken[(case.top.corr_count[0] - 1 + lag + 127) & 0xFFFF] = case.top.loop_step is not None
    case.expect_records()
    case.read("NCO_FREQ")
    case.read("NCO_RATE")
    for name in ("DROP_LOOP", "OVERRUN", "CORR_COUNT0"):
        case.read(name)

    held = [n for n in taken if not taken[n]]
    if (not held or max(held) != end - 1 or min(n for n in taken if taken[n]) != end or first + lag + 127 not in held
            or not taken.get(end + 30)):
        raise ValueError(f"{case.name}: no hits held up to the hold's end and taken from it")
    if divided is None or sum(taken[n] for n in list(taken)[divided:]) < 9:
        raise ValueError(f"{case.name}: fewer than nine updates at REPORT_DIV 3")
    if case.top.freq != 0xFFFFFF or case.top.phase >> 24 != 0xFF or case.top.freq_fraction >> 22:
        raise ValueError(f"{case.name}: the oscillator leaves freq -1 or the phasor's angle 255")
    return case


def case_doppler():
    """Bench-made traffic for the tracking requirement: a Doppler ramp on a repeated preamble."""
    lag = 64
    case = TopCase("doppler", 83)
    case.write("LAG", lag)
    case.write("SHIFT", 18)
    case.write("THRESHOLD", 0xFF)
    for index, word in enumerate(model.pack_codes(model.periodic_coeff_codes_for(case.codes, lag))):
        case.write(f"COEFF{index}", word)
    for index, word in enumerate(model.pre_words(case.codes)):
        case.write(f"PRE{index}", word)
    case.write("CAP_DELAY", 6 * 128 - 127)
    case.write("REPORT_DIV", 8)
    case.write("CTRL", model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN)
    case.preamble_words = preamble_table(case, 800, 0.0)

    # noise shift of the other beams, beam, period, preamble amplitude, dither shift, Doppler at the
    # beam's first sample (Hz), ramp (Hz/s), settling and window (cycles from the REF record), rate
    # of the ramp and its tolerance (rate LSB), freq tolerance (NCO units)
    ramp = -718.0
    case.params = [1, 2, 128, 800, 9, 20000, int(ramp), 700000, 1200000, model.hz_per_s_to_rate(ramp),
                   model.hz_per_s_to_rate(150.0), 2]
    return case


def case_mbist_abort():
    """A memory test in the capture and in the refinement gives no REF and no loop load."""
    frame = 400
    offset_hz = 40e3
    test_samples = 200
    search = model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN
    case = TopCase("mbist_abort", 53, refine_delay=64)
    case.noise = NOISE
    case.configure(16, 18, 0xFF, search, cap_delay=frame - 127, extra=(("LOOP_GAIN", 0x1F1F), ("REPORT_DIV", 0)))

    # Strong preambles are detected with the loop off. The captured ones are too weak to hit, so
    # that the loop, switched on for the capture, sees no update and only a load could move it.
    for number, amplitude in ((0, STRONG), (1, WEAK), (2, STRONG), (3, WEAK), (5, STRONG), (6, WEAK)):
        case.schedule(2, 200 + number * frame, amplitude, offset_hz)
    case.action(OP_ARM)

    # detection, then a test during the capture
    case.stream_to(2, 200 + 128 + 145)
    case.expect_records()
    case.write("CTRL", search | model.CTRL_LOOP_EN)
    case.stream_to(2, 200 + frame + 8)
    case.action(OP_POLL, index=200, a0=REG["STATUS"], a1=STATUS_CAPTURING, a2=STATUS_CAPTURING)
    case.action(OP_MBIST)
    case.action(OP_ARM)
    case.top.mbist_start()
    case.stream(4 * test_samples)
    case.top.mbist_end()
    case.read_range("NCO_FREQ", 0, 0, width=24, drain=False)
    case.read_range("NCO_RATE", 0, 0, width=24, drain=False)
    case.write("CTRL", search)
    first_restarted = len(case.records)

    # detection after the test, then a test during the refinement
    case.stream_to(2, 200 + 2 * frame + 128 + 145)
    case.write("CTRL", search | model.CTRL_LOOP_EN)
    case.stream_to(2, 200 + 3 * frame + 127)
    case.action(OP_POLL, index=200, a0=REG["STATUS"], a1=STATUS_REFINING, a2=STATUS_REFINING)
    case.action(OP_MBIST)
    case.stream(4 * 4)
    case.top.mbist_start()
    case.stream(4 * test_samples)
    case.top.mbist_end()
    case.read_range("NCO_FREQ", 0, 0, width=24, drain=False)
    case.read_range("NCO_RATE", 0, 0, width=24, drain=False)
    case.write("CTRL", search)

    # a whole capture and refinement loads the loop
    case.stream_to(2, 200 + 5 * frame + 128 + 145)
    case.write("CTRL", search | model.CTRL_LOOP_EN)
    case.stream_to(2, 200 + 6 * frame + 128 + 40)
    case.expect_records(drain=True)

    # the memory tests moved the sample index by an amount the model does not know
    case.relax_records(first_restarted, MASK_NO_PEAK)
    refs = case.ref_fields()
    if len(refs) != 1 or case.top.freq != refs[0]["f_est"] & 0xFFFFFF or case.top.rate != 0:
        raise ValueError(f"{case.name}: the model does not end with one loop load and no update")
    case.read("NCO_FREQ")
    case.read("NCO_RATE")
    case.read("DET_IGNORED")
    case.read("STATUS", mask=0x1F)
    return case


def case_workload():
    """Bench-made traffic: full-scale noise, a preamble every frame on beam 2, loop on."""
    frame = 320
    offset_hz = 30e3
    case = TopCase("workload", 67)
    case.configure(16, 20, 0xC0, 0x7, cap_delay=frame - 127, extra=(("REPORT_DIV", 1),))
    case.preamble_words = preamble_table(case, 1400, offset_hz)
    applied = model.hz_to_nco(offset_hz)
    case.params = [0, 2, frame, 200, applied, F_TOLERANCE, 180, 120, 2 * F_TOLERANCE, 260]
    return case


def case_mbist():
    """Bench-made traffic around a memory test in mid-traffic."""
    case = TopCase("mbist", 71)
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN)
    case.preamble_words = preamble_table(case, STRONG, 0.0)
    power = clean_peak_power(case, 16, 18, STRONG)
    case.params = [2, 1, 100000, 0, 0, power // 2, 200]
    return case


def case_stream_loop():
    """Bench-made traffic for loop reports against a stalled stream."""
    case = TopCase("stream_loop", 79)
    case.configure(16, 18, 0xC0, model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN, extra=(("REPORT_DIV", 1),))
    case.preamble_words = preamble_table(case, STRONG, 5e3)
    case.params = [2, 2, 280, 180]
    return case


CASES = {
    "capture": case_capture,
    "warmup": case_warmup,
    "shift": case_shift,
    "stream": case_stream,
    "loop": case_loop,
    "capture_overrun": case_capture_overrun,
    "mbist_abort": case_mbist_abort,
    "workload": case_workload,
    "mbist": case_mbist,
    "stream_loop": case_stream_loop,
    "doppler": case_doppler,
    "restart_pair": case_restart_pair,
    "window_overrun": case_window_overrun,
    "loop_hold": case_loop_hold,
}

README = """\
Bench cases of compass_acq
==========================

Every file in this folder is generated by tests/gen_top_cases.py from the reference model.
Do not edit them by hand: change the generator and run it again.

Each case folder holds ``samples.hex``, ``actions.hex``, ``records.hex``, ``bsel.hex``,
``params.hex`` and ``preamble.hex``, read with ``$readmemh``. After a comment line, the first
entry of each is the number of entries that follow. Fields are separated by underscores.

Sample line: beam (plus 4 for a sample sent three cycles after the previous one, plus 8 for
one sent in the cycle after it), then the 24-bit words of subarrays 3, 2, 1 and 0.

Action line: sample index, operation, flags, index, a0, a1, a2. An action starts once the
samples before its index have been presented. With flag 1 the samples stop there and the
pipeline drains first, which is where the model puts the action.

=========  ====  =================================================================
operation  code  meaning
=========  ====  =================================================================
write      1     register a0 = a2
read       2     register a0 under mask a1 must read a2
range      3     register a0 (signed, index bits wide, 32 when 0) lies in a1..a2
records    4     wait up to a1 cycles for a2 records, then compare them
field      5     field a0 of record index lies in a1..a2 (signed)
reset      6     rst_n low for a2 cycles in mid-traffic
ready      7     dm_ready pattern a2 (0 high, 1 low, 2 toggling, 3 random)
poll       8     read register a0 until it matches a2 under mask a1, at most index reads
arm        9     load MBIST_START into the TAP's instruction register
mbist      10    start a memory test and wait until it passes
idle       11    wait a2 cycles
restart    12    register a0 = a2, raised so that its restart meets the sample after the
                 one at the action's index (the bench measures the offset first)
=========  ====  =================================================================

Record line: mask, then the expected record. Fields: 0 type, 1 beam, 2 P, 3 n_peak, 4 f_est,
5 S. Cases that the bench drives with its own traffic keep their settings in ``params.hex``
and the preamble of every subarray in ``preamble.hex``.
"""


def main():
    global CASE_ROOT
    parser = argparse.ArgumentParser(description="Write the compass_acq bench cases.")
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
        case.write_files(CASE_ROOT)
        print(f"{name}: {case.summary()}")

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
