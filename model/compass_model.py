import math
import random

CLK_HZ = 140e6
CYCLES_PER_BEAM_SAMPLE = 16
BEAM_RATE_HZ = CLK_HZ / CYCLES_PER_BEAM_SAMPLE
PREAMBLE_LENGTH = 128
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF

# oscillator and loop
FREQ_FRACTION_BITS = 24
PHASE_FRACTION_BITS = 8
RATE_TICK_CYCLES = 256
RATE_STEP_SHIFT = 8
HOLD_RELEASE = 1 << 14          # samples past the hold's end at which it lapses


# WORD HELPERS

def to_signed(value, bits):
    """Interpret the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q, bits=12):
    """Pack signed I and Q into one word, I in the upper half."""
    mask = (1 << bits) - 1
    return ((i & mask) << bits) | (q & mask)


def unpack_iq(word, bits=12):
    """Split a word into signed I (upper half) and Q (lower half)."""
    return to_signed(word >> bits, bits), to_signed(word, bits)


def round_half_up(x):
    """Round a float to the nearest integer, halves away from zero."""
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def sat16(v):
    """Clamp an integer to [-32768, 32767]."""
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def clip12(v):
    """Clamp an integer to [-2048, 2047]."""
    return -2048 if v < -2048 else 2047 if v > 2047 else v


def rot(code, i, q):
    """Rotate (i, q) by code times 90 degrees counterclockwise."""
    code &= 3
    if code == 0:
        return i, q
    if code == 1:
        return -q, i
    if code == 2:
        return -i, -q
    return q, -i


def pack_codes(codes):
    """Pack 128 two-bit codes into eight words, code 16i+j at bits [2j+1:2j] of word i."""
    words = [0] * 8
    for index, code in enumerate(codes):
        words[index // 16] |= (code & 3) << (2 * (index % 16))
    return words


def unpack_codes(words):
    """Inverse of pack_codes: eight words to 128 two-bit codes."""
    return [(words[index // 16] >> (2 * (index % 16))) & 3 for index in range(128)]


# FREQUENCY UNITS

def hz_to_nco(hz):
    """Frequency in Hz to NCO units (2^24 per turn per clk cycle), rounded, as a signed integer."""
    return round_half_up(hz * (1 << 24) / CLK_HZ)


def nco_to_hz(value):
    """NCO units (24-bit word or signed integer) to Hz."""
    return to_signed(value, 24) * CLK_HZ / (1 << 24)


RATE_LSB_HZ_PER_S = CLK_HZ / (1 << (24 + FREQ_FRACTION_BITS)) * CLK_HZ / RATE_TICK_CYCLES


def rate_to_hz_per_s(value):
    """Rate state (24-bit word or signed integer) to Hz/s."""
    return to_signed(value, 24) * RATE_LSB_HZ_PER_S


def hz_per_s_to_rate(hz_per_s):
    """Doppler rate in Hz/s to rate units, rounded, as a signed integer."""
    return round_half_up(hz_per_s / RATE_LSB_HZ_PER_S)


# PHASOR TABLE

def phasor(angle8):
    """Phasor word for an 8-bit angle: I = round(2047 cos), Q = -round(2047 sin)."""
    theta = 2 * math.pi * (angle8 & 0xFF) / 256
    return pack_iq(round_half_up(2047 * math.cos(theta)), -round_half_up(2047 * math.sin(theta)))


PHASOR_TABLE = [phasor(angle) for angle in range(256)]


# DATA PATH PRIMITIVES

def derotate(iq24, phasor24):
    """Derotated sample (x_I, x_Q), each rounded by +128 and an arithmetic shift of 8."""
    s_i, s_q = unpack_iq(iq24)
    p_i, p_q = unpack_iq(phasor24)
    return (s_i * p_i - s_q * p_q + 128) >> 8, (s_i * p_q + s_q * p_i + 128) >> 8


def diff_product(x, x_lag, shift):
    """Differential product x * conj(x_lag), rounded by shift; returns (d_I, d_Q, clipped)."""
    v_i = x[0] * x_lag[0] + x[1] * x_lag[1]
    v_q = x[1] * x_lag[0] - x[0] * x_lag[1]
    bias = (1 << (shift - 1)) if shift > 0 else 0
    r_i = (v_i + bias) >> shift
    r_q = (v_q + bias) >> shift
    d_i = sat16(r_i)
    d_q = sat16(r_q)
    return d_i, d_q, d_i != r_i or d_q != r_q


# PARTITION

class Partition:
    """Bit-exact model of one subarray_corr at beam-sample granularity."""

    def __init__(self, n_lanes=2):
        """Partition with reset configuration (LAG 16, SHIFT 8, coefficients 0)."""
        if not 1 <= n_lanes <= 4:
            raise ValueError("n_lanes must be 1 to 4")
        self.n_lanes = n_lanes
        self.segment_length = 32 if n_lanes == 4 else 16
        self.segments = 128 // self.segment_length
        self.cycles_per_sample = {1: 8, 2: 4, 3: 4, 4: 2}[n_lanes]
        self.lag = 16
        self.shift = 8
        self.coeff = [0] * 128
        self.testing = False

        # memories keep their contents over a restart, as the SRAMs do
        self.lag_memory = [[(0, 0)] * 64 for _ in range(4)]
        self.partial = [[[(0, 0)] * self.segment_length for _ in range(self.segments)]
                        for _ in range(4)]
        self.restart()

    def restart(self):
        """Warm-up restart of every beam: n = 0 and the tap history cleared."""
        self.count = [0] * 4
        self.taps = [[(0, 0)] * self.segment_length for _ in range(4)]

    def cfg_write(self, addr, data):
        """One write on the cfg bus (0 LAG, 1 SHIFT, 8..15 COEFF); returns True if it restarted.

        A LAG write is accepted when wdata[6:0] is 1 to 64.
        """
        data &= MASK32
        if addr == 0:
            if not 1 <= data & 0x7F <= 64:
                return False
            self.lag = data & 0x7F
        elif addr == 1:
            self.shift = data & 31
        elif 8 <= addr <= 15:
            base = 16 * (addr - 8)
            for j in range(16):
                self.coeff[base + j] = (data >> (2 * j)) & 3
        else:
            return False
        self.restart()
        return True

    def configure(self, lag=None, shift=None, coeff_words=None):
        """Apply LAG, SHIFT and COEFF writes as accepted cfg writes; an illegal LAG is ignored."""
        if lag is not None:
            self.cfg_write(0, lag)
        if shift is not None:
            self.cfg_write(1, shift)
        if coeff_words is not None:
            items = coeff_words.items() if isinstance(coeff_words, dict) else enumerate(coeff_words)
            for index, word in items:
                self.cfg_write(8 + index, word)

    def coeff_words(self):
        """Current coefficients as the eight COEFF words."""
        return pack_codes(self.coeff)

    def start_test(self):
        """Memory test running: samples are ignored and no correlation leaves."""
        self.testing = True

    def end_test(self):
        """Memory test done: warm-up restarts."""
        self.testing = False

        # memories keep their contents over a restart, as the SRAMs do
        self.lag_memory = [[(0, 0)] * 64 for _ in range(4)]
        self.partial = [[[(0, 0)] * self.segment_length for _ in range(self.segments)]
                        for _ in range(4)]
        self.restart()

    def push(self, beam, iq24, phasor24):
        """One accepted beam-sample; returns (beam, corr_i, corr_q, clip) once warm, else None."""
        if self.testing:
            return None
        beam &= 3
        n = self.count[beam]
        self.count[beam] = n + 1

        # Reads of lag words and partial sums older than the restart are forced to zero. No valid
        # output depends on them, because T_0[n] sums only d[n-127..n], but the zeroing keeps
        # stale or unknown memory out of every sum.

        # derotator and lag line
        x = derotate(iq24, phasor24)
        lag_line = self.lag_memory[beam]
        x_lag = lag_line[(n - self.lag) % 64] if n >= self.lag else (0, 0)
        lag_line[n % 64] = x

        # differential product
        d_i, d_q, clip = diff_product(x, x_lag, self.shift)

        # tap history, newest at index 0
        taps = self.taps[beam]
        taps.pop()
        taps.insert(0, (d_i, d_q))

        # segment sums
        length = self.segment_length
        coeff = self.coeff
        sums = []
        for segment in range(self.segments):
            y_i = 0
            y_q = 0
            base = segment * length
            for j in range(length):
                t_i, t_q = taps[j]
                code = coeff[base + j]
                if code == 0:
                    y_i += t_i
                    y_q += t_q
                elif code == 1:
                    y_i -= t_q
                    y_q += t_i
                elif code == 2:
                    y_i -= t_i
                    y_q -= t_q
                else:
                    y_i += t_q
                    y_q -= t_i
            sums.append((y_i, y_q))

        # partial-sum recursion; every read of T[n - length] happens before any write of T[n]
        partial = self.partial[beam]
        slot = n % length
        if n >= length:
            older = [partial[segment][slot] for segment in range(self.segments)] + [(0, 0)]
        else:
            older = [(0, 0)] * (self.segments + 1)
        corr = None
        for segment in range(self.segments):
            r_i = sums[segment][0] + older[segment + 1][0]
            r_q = sums[segment][1] + older[segment + 1][1]
            t_i = sat16(r_i)
            t_q = sat16(r_q)
            clip = clip or t_i != r_i or t_q != r_q
            partial[segment][slot] = (t_i, t_q)
            if segment == 0:
                corr = (t_i, t_q)

        if n >= self.lag + 127:
            return beam, corr[0], corr[1], bool(clip)
        return None


# PREAMBLE AND COEFFICIENTS

def preamble_codes(seed):
    """128 random preamble symbol codes (0 = 1, 1 = j, 2 = -1, 3 = -j) from a seed."""
    rng = random.Random(seed)
    return [rng.randrange(4) for _ in range(PREAMBLE_LENGTH)]


def pre_words(codes):
    """PRE0..7 register words for 128 preamble codes, code n at word n/16, bits [2(n%16)+1:2(n%16)]."""
    return pack_codes(codes)


def coeff_codes_for(pre_codes, lag):
    """Coefficient codes c[0..127] matching the preamble's differential sequence at lag.

    c[k] pairs with d[n-k] at the peak n = last preamble symbol, so it derotates the expected
    symbol pre[127-k] conj(pre[127-k-lag]); taps with 127-k < lag straddle the preamble start
    and get code 0.
    """
    codes = []
    for k in range(128):
        index = 127 - k
        if index < lag:
            codes.append(0)
        else:
            codes.append((pre_codes[index - lag] - pre_codes[index]) % 4)
    return codes


def periodic_coeff_codes_for(pre_codes, lag):
    """Coefficient codes for a preamble repeated back to back: the taps that straddle its start
    pair it with the end of the previous copy."""
    return [(pre_codes[(127 - k - lag) % 128] - pre_codes[127 - k]) % 4 for k in range(128)]


def coeff_words_for(pre_codes, lag):
    """COEFF0..7 words matching the preamble's differential sequence at lag (see coeff_codes_for)."""
    return pack_codes(coeff_codes_for(pre_codes, lag))


# SIGNAL HELPERS

def noise_complex(rng, scale):
    """Complex Gaussian noise with standard deviation scale per component."""
    return complex(rng.gauss(0.0, scale), rng.gauss(0.0, scale))


def to_iq24(value):
    """Round a complex value to 12-bit components, clip to full scale and pack."""
    return pack_iq(clip12(round_half_up(value.real)), clip12(round_half_up(value.imag)))


def noise_iq(rng, scale):
    """A 24-bit sample of complex Gaussian noise (scale per component), clipped to 12 bits."""
    return to_iq24(noise_complex(rng, scale))


def tone_preamble(codes, amplitude, offset_hz, phase=0.0, start=0):
    """128 complex preamble samples A j^code e^{j(2 pi f n / 8.75 MHz + phase)}, n from start."""
    out = []
    for index, code in enumerate(codes):
        n = start + index
        angle = 2 * math.pi * offset_hz * n / BEAM_RATE_HZ + phase + code * math.pi / 2
        out.append(amplitude * complex(math.cos(angle), math.sin(angle)))
    return out


def ramp_preamble(codes, amplitude, offset_hz, ramp_hz_per_s, phase, start, count):
    """Samples start..start+count-1 of the preamble repeated back to back, at the Doppler
    offset_hz + ramp_hz_per_s t with t = n / 8.75 MHz."""
    out = []
    for n in range(start, start + count):
        t = n / BEAM_RATE_HZ
        doppler_phase = 2 * math.pi * (offset_hz * t + 0.5 * ramp_hz_per_s * t * t)
        angle = doppler_phase + phase + codes[n % 128] * math.pi / 2
        out.append(amplitude * complex(math.cos(angle), math.sin(angle)))
    return out


def sum_clip(*parts):
    """Sum complex values and 24-bit words component-wise, round, clip to 12 bits, pack."""
    total = 0j
    for part in parts:
        if isinstance(part, int):
            i, q = unpack_iq(part)
            total += complex(i, q)
        else:
            total += part
    return to_iq24(total)


# REFINEMENT

CORDIC_ANGLES = [round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(15)]


def cordic_angle(i, q):
    """Angle of (i, q) in 2^16 per turn, as a 16-bit signed integer, by the 15-step CORDIC.

    The pre-shift k is the least of 0..18 that brings both components below 2^21 in magnitude,
    and 18 when none does.
    """
    k = 0
    while k < 18 and (abs(i >> k) >= 1 << 21 or abs(q >> k) >= 1 << 21):
        k += 1
    x = to_signed(i >> k, 24)
    y = to_signed(q >> k, 24)
    z = 0
    if x < 0:
        x = to_signed(-x, 24)
        y = to_signed(-y, 24)
        z = 0x8000
    for step in range(15):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        x = to_signed(x, 24)
        y = to_signed(y, 24)
    return to_signed(z, 16)


def refine_detail(captured, pre_words_list):
    """Refinement with its intermediate values: returns (f_est, S, [R(1..8)], [theta_1..8])."""
    codes = unpack_codes(pre_words_list)
    z = []
    for subarray in range(4):
        row = []
        for n in range(128):
            i, q = unpack_iq(captured[subarray][n] & MASK24)
            row.append(rot((4 - codes[n]) % 4, i, q))
        z.append(row)
    correlations = []
    angles = []
    for m in range(1, 9):
        r_i = 0
        r_q = 0
        for row in z:
            for n in range(m, 128):
                a_i, a_q = row[n]
                b_i, b_q = row[n - m]
                r_i += a_i * b_i + a_q * b_q
                r_q += a_q * b_i - a_i * b_q
        r_i = to_signed(r_i, 40)
        r_q = to_signed(r_q, 40)
        correlations.append((r_i, r_q))
        angles.append(cordic_angle(r_i, r_q))
    total = to_signed(sum(angles), 19)
    f_est = to_signed((total * 455 + 512) >> 10, 24)
    return f_est, total, correlations, angles


def refine(captured, pre_words_list):
    """Frequency estimate (f_est in NCO units, S) from captured[subarray][n] 24-bit samples."""
    f_est, total, _, _ = refine_detail(captured, pre_words_list)
    return f_est, total


# RESULT RECORDS

# A preamble's partial correlations rise over 128 samples of its beam, so the
# search waits that long (four beams interleaved) before it takes the best one.
PEAK_HOLD = 512

RECORD_DET = 1
RECORD_REF = 2
RECORD_LOOP = 3


def det_record(beam, power, n_peak):
    """DET record: beam, P[31:0] in bits [47:16], n_peak in [15:0]."""
    return (RECORD_DET << 60) | ((beam & 3) << 58) | ((power & MASK32) << 16) | (n_peak & MASK16)


def ref_record(beam, f_est, total):
    """REF record: beam, f_est in [47:24], S[15:0] in [15:0]."""
    return (RECORD_REF << 60) | ((beam & 3) << 58) | ((f_est & MASK24) << 24) | (total & MASK16)


def loop_record(beam, freq, rate):
    """LOOP record: selected beam, freq in [47:24], rate in [23:0]."""
    return (RECORD_LOOP << 60) | ((beam & 3) << 58) | ((freq & MASK24) << 24) | (rate & MASK24)


def decode_record(word):
    """Split a record into a dict of its fields (signed where the field is signed)."""
    kind = (word >> 60) & 0xF
    fields = {"type": kind, "beam": (word >> 58) & 3}
    if kind == RECORD_DET:
        fields["power"] = (word >> 16) & MASK32
        fields["n_peak"] = word & MASK16
    elif kind == RECORD_REF:
        fields["f_est"] = to_signed(word >> 24, 24)
        fields["s"] = to_signed(word, 16)
    elif kind == RECORD_LOOP:
        fields["freq"] = to_signed(word >> 24, 24)
        fields["rate"] = to_signed(word, 24)
    return fields


# TOP

REGISTERS = {
    "ID": 0x00, "CTRL": 0x01, "LAG": 0x02, "SHIFT": 0x03, "THRESHOLD": 0x04, "ALPHA": 0x05,
    "CAP_DELAY": 0x06, "LOOP_GAIN": 0x07, "REPORT_DIV": 0x08, "STATUS": 0x09,
    "DET_IGNORED": 0x0A, "DROP_DET": 0x0B, "DROP_LOOP": 0x0C, "CLIP_COUNT": 0x0D,
    "OVERRUN": 0x0E, "CLEAR": 0x0F, "NCO_FREQ": 0x20, "NCO_RATE": 0x21,
}
REGISTERS.update({f"COEFF{i}": 0x10 + i for i in range(8)})
REGISTERS.update({f"PRE{i}": 0x18 + i for i in range(8)})
REGISTERS.update({f"CORR_COUNT{i}": 0x24 + i for i in range(4)})
REGISTER_NAMES = {number: name for name, number in REGISTERS.items()}

ID_VALUE = 0xC0A50002
CTRL_SEARCH_EN = 1
CTRL_CAPTURE_EN = 2
CTRL_LOOP_EN = 4

# settable fields and their masks
FIELD_MASKS = {
    "CTRL": 0x7, "LAG": 0x7F, "SHIFT": 0x1F, "THRESHOLD": 0xFF, "ALPHA": 0xF,
    "CAP_DELAY": 0xFFFF, "LOOP_GAIN": 0x1F1F, "REPORT_DIV": 0xFF,
}
FIELD_RESETS = {
    "CTRL": 0, "LAG": 16, "SHIFT": 8, "THRESHOLD": 0x40, "ALPHA": 6,
    "CAP_DELAY": 0x1000, "LOOP_GAIN": 0x0108, "REPORT_DIV": 16,
}


class Top:
    """Model of compass_acq at beam-sample granularity, with four Partitions and the registers.

    Each push_samples call is one lockstep beam-sample on the four buses, cycles_per_push clk
    cycles after the previous one. The model is bit-exact while NCO_FREQ and NCO_RATE are 0
    and the loop is off, so that every phasor is (2047, 0). Otherwise it is approximate,
    because the phasor of each sample depends on the RTL's cycle alignment. The oscillator
    itself follows the RTL's cycle rules exactly, but a loop step starts in the cycle of the
    sample whose correlation hit, some 20 cycles before the RTL's. Event timing is
    also at beam-sample granularity: register writes, memory-test start and end, and the
    refinement result (refine_delay pushes after the 128th captured sample) fall between
    beam-samples, and stream_slots records fit between the holding registers and the pins.
    """

    def __init__(self, n_lanes=2, cycles_per_push=4, refine_delay=0, stream_slots=4):
        """Top after reset."""
        self.n_lanes = n_lanes
        self.partitions = [Partition(n_lanes) for _ in range(4)]
        self.cycles_per_push = cycles_per_push
        self.refine_delay = refine_delay
        self.stream_slots = stream_slots
        self.fields = dict(FIELD_RESETS)
        self.coeff = [0] * 8
        self.pre = [0] * 8
        self.det_ignored = 0
        self.drop_det = 0
        self.drop_loop = 0
        self.clip_count = 0
        self.overrun = 0
        self.align_err = False
        self.selected_beam = 0
        self.mbist_busy = False
        self.mbist_done = False
        self.mbist_fail = 0

        # oscillator
        self.phase = 0
        self.phase_carry = 0
        self.freq = 0
        self.freq_fraction = 0
        self.rate = 0
        self.cycle = 0
        self.freq_high = None
        self.loop_step = None
        self.loop_report = None

        # loop
        self.loop_updates = 0
        self.hold_active = False
        self.hold_end = 0

        # capture and refinement
        self.capture_state = "idle"
        self.capture_beam = 0
        self.capture_start = 0
        self.capture_index = 0
        self.refine_wait = 0
        self.captured = [[0] * 128 for _ in range(4)]
        self.capture_ram = [[0] * 256 for _ in range(2)]
        self.last_refine = None

        # stream
        self.held = {"det": None, "ref": None, "loop": None}
        self.pipeline = []
        self.dm_ready = True

        self.last_combined = None
        self.restart_partitions_side()

    # REGISTERS

    def write(self, addr, value):
        """Register write as performed in the clk domain (writes to LAG, SHIFT, COEFF restart)."""
        value &= MASK32
        name = REGISTER_NAMES.get(addr)
        if name in ("CTRL", "THRESHOLD", "ALPHA", "CAP_DELAY", "LOOP_GAIN", "REPORT_DIV"):
            self.fields[name] = value & FIELD_MASKS[name]
        elif name == "LAG":
            if 1 <= value & 0x7F <= 64:
                self.fields["LAG"] = value & 0x7F
                self._forward(0, value)
        elif name == "SHIFT":
            self.fields["SHIFT"] = value & 0x1F
            self._forward(1, value)
        elif name is not None and name.startswith("COEFF"):
            index = addr - 0x10
            self.coeff[index] = value
            self._forward(8 + index, value)
        elif name is not None and name.startswith("PRE"):
            self.pre[addr - 0x18] = value
        elif name == "CLEAR":
            self.det_ignored = 0
            self.drop_det = 0
            self.drop_loop = 0
            self.clip_count = 0
            self.overrun = 0
            self.align_err = False
        elif name == "NCO_FREQ":
            self._load_freq(value)
            self._start_hold(self.selected_beam)
        elif name == "NCO_RATE":
            self.rate = value & MASK24

    def read(self, addr):
        """Register read; unlisted addresses read 0."""
        if addr == REGISTERS["ID"]:
            return ID_VALUE
        if addr == REGISTERS["STATUS"]:
            return self.status()
        if 0x01 <= addr <= 0x08:
            return self.fields[REGISTER_NAMES[addr]]
        if addr == REGISTERS["DET_IGNORED"]:
            return self.det_ignored
        if addr == REGISTERS["DROP_DET"]:
            return self.drop_det
        if addr == REGISTERS["DROP_LOOP"]:
            return self.drop_loop
        if addr == REGISTERS["CLIP_COUNT"]:
            return self.clip_count
        if addr == REGISTERS["OVERRUN"]:
            return self.overrun
        if 0x10 <= addr <= 0x17:
            return self.coeff[addr - 0x10]
        if 0x18 <= addr <= 0x1F:
            return self.pre[addr - 0x18]
        if addr == REGISTERS["NCO_FREQ"]:
            return self.freq
        if addr == REGISTERS["NCO_RATE"]:
            return self.rate
        if 0x24 <= addr <= 0x27:
            return self.corr_count[addr - 0x24]
        return 0

    def status(self):
        """STATUS register value."""
        return (self.selected_beam
                | (self.capture_state == "armed") << 2
                | (self.capture_state == "capturing") << 3
                | (self.capture_state == "refining") << 4
                | self.align_err << 5
                | self.mbist_busy << 6
                | self.mbist_done << 7
                | (self.mbist_fail != 0) << 8)

    def _forward(self, cfg_addr, value):
        """Forward an accepted write to the four partitions and restart with them."""
        for partition in self.partitions:
            partition.cfg_write(cfg_addr, value)
        self.restart_partitions_side()

    # RESTARTS

    def restart_partitions_side(self):
        """Top side of a partition restart: the capture's sample counts, the loop hold and the combiner."""
        self.sample_count = [0] * 4
        self.since_accepted = 1 << 30
        self.hold_active = False
        self.restart_combiner()

    def restart_combiner(self):
        """Combiner restart: floors, seed counts, peak search and correlation counts."""
        self.floor = [0] * 4
        self.floor_fraction = [0] * 4
        self.seeds = [0] * 4
        self.corr_count = [0] * 4
        self.peak = None

    # MEMORY TEST

    def mbist_start(self):
        """Memory test start: combiner restart, capture and refinement aborted without a record."""
        if self.mbist_busy:
            return
        self.mbist_busy = True
        self.mbist_done = False
        self.mbist_fail = 0
        for partition in self.partitions:
            partition.start_test()
        self.restart_combiner()
        self.hold_active = False
        self.capture_state = "idle"
        self.refine_wait = 0

    def mbist_end(self, fail=0):
        """Memory test end with its fail bits: the partitions and the combiner restart."""
        self.mbist_busy = False
        self.mbist_done = True
        self.mbist_fail = fail
        for partition in self.partitions:
            partition.end_test()
        self.restart_partitions_side()

    # OSCILLATOR
    # Writes and loads act as in the cycle before self.cycle, the last one advanced: the
    # phase add of that cycle has used the old state, a tick in it has added the old rate,
    # and its carry and any loop step's carry into freq are dropped with the fraction.

    def current_phasor(self):
        """Phasor word of the present NCO phase."""
        return PHASOR_TABLE[(self.phase >> (16 + PHASE_FRACTION_BITS)) & 0xFF]

    def _load_freq(self, value):
        """NCO_FREQ write or loop load: freq set, the fraction and a pending freq add dropped."""
        self.freq = value & MASK24
        self.freq_fraction = 0
        self.freq_high = None

    def _start_hold(self, beam):
        """Loop hold from the beam's present count: updates wait for n >= n0 + L + 127."""
        self.hold_active = True
        self.hold_end = (self.sample_count[beam] + self.fields["LAG"] + 127) & MASK16

    def _held(self, n):
        """True when a correlation with sample index n comes before the hold's end (16-bit compare)."""
        return self.hold_active and to_signed(n - self.hold_end, 16) < 0

    def _update_hold_lapse(self):
        """The hold lapses once the selected beam's count is HOLD_RELEASE samples past its end."""
        if self.hold_active:
            past = to_signed(self.sample_count[self.selected_beam] - self.hold_end, 16)
            if past >= HOLD_RELEASE:
                self.hold_active = False

    def advance(self, cycles):
        """Run the NCO for a number of clk cycles, one register update per cycle as in the RTL.

        Cycle k (counted from reset) is a tick when k mod 256 = 255. Every cycle the 8-bit low
        phase adds fraction[23:16], and the 24-bit high phase adds freq and the low add's carry
        of the cycle before. A tick adds rate to the fraction, and freq takes the sign of rate
        and the carry one cycle later. A loop step adds its low half to the fraction and its
        rate step to rate, and its high half and carry to freq one cycle later; it never starts
        in a tick cycle and waits one cycle if it would.
        """
        for _ in range(cycles):
            k = self.cycle
            tick = k % RATE_TICK_CYCLES == RATE_TICK_CYCLES - 1

            # phase
            low = (self.phase & 0xFF) + (self.freq_fraction >> (FREQ_FRACTION_BITS - PHASE_FRACTION_BITS))
            high = ((self.phase >> PHASE_FRACTION_BITS) + self.freq + self.phase_carry) & MASK24
            self.phase = (high << PHASE_FRACTION_BITS) | (low & 0xFF)
            self.phase_carry = low >> 8

            # high half of the add of the cycle before
            if self.freq_high is not None:
                addend, carry = self.freq_high
                self.freq = (self.freq + addend + carry) & MASK24
                self.freq_high = None
            if self.loop_report is not None and self.loop_report[0] == k:
                self._offer("loop", loop_record(self.loop_report[1], self.freq, self.rate))
                self.loop_report = None

            # low half: the tick, or a loop step due and not in a tick cycle
            step = self.loop_step
            if tick:
                total = self.freq_fraction + self.rate
                self.freq_fraction = total & MASK24
                self.freq_high = (MASK24 if self.rate >> 23 else 0, total >> FREQ_FRACTION_BITS)
            elif step is not None and step[0] <= k:
                freq_step, rate_step, report_beam = step[1:]
                total = self.freq_fraction + (freq_step & MASK24)
                self.freq_fraction = total & MASK24
                self.freq_high = ((freq_step >> FREQ_FRACTION_BITS) & MASK24, total >> FREQ_FRACTION_BITS)
                self.rate = (self.rate + rate_step) & MASK24
                self.loop_step = None
                if report_beam is not None:
                    self.loop_report = (k + 1, report_beam)
            self.cycle += 1
        self.since_accepted += cycles

    # SAMPLES

    def push_samples(self, beam, iq_words, cycles=None):
        """One lockstep beam-sample, cycles after the previous one; returns the events it causes.

        Events are ("detect", beam, P, n_peak) and ("ignored", beam, P, n_peak) for each
        detection event, ("bsel", beam) for a beam-select update, and ("record", word) for a
        record that leaves on dm_data. A sample closer than the partition's cycles per sample to
        the last accepted one is dropped by the partitions and counted in OVERRUN, and the
        capture neither counts nor stores it.
        """
        events = []
        beam &= 3
        self.advance(self.cycles_per_push if cycles is None else cycles)
        phasor_word = self.current_phasor()
        self._refine_countdown()
        if self.mbist_busy:
            self.last_combined = None
            self._advance_stream(events)
            return events

        accepted = self.since_accepted >= self.partitions[0].cycles_per_sample
        outputs = [None] * 4
        if accepted:
            self.since_accepted = 0
            index = self.sample_count[beam]
            self.sample_count[beam] = (index + 1) & MASK16
            self._update_hold_lapse()
            self._capture(beam, index, iq_words)
            outputs = [p.push(beam, word, phasor_word) for p, word in zip(self.partitions, iq_words)]
        else:
            self.overrun = min(self.overrun + 4, MASK32)
        self.last_combined = None
        if any((out is None) != (outputs[0] is None) for out in outputs):
            self.align_err = True
        if outputs[0] is not None:
            self._combine(outputs, events)

        self._advance_stream(events)
        return events

    def _refine_countdown(self):
        """Refinement result refine_delay pushes after the last captured sample."""
        if self.capture_state == "refining":
            if self.refine_wait > 0:
                self.refine_wait -= 1
            if self.refine_wait == 0:
                self._finish_refinement()

    def _capture(self, beam, index, iq_words):
        """Capture of the armed beam; index is the beam's count of accepted samples."""
        if beam != self.capture_beam:
            return
        if self.capture_state == "armed" and index == self.capture_start:
            self.capture_state = "capturing"
            self.capture_index = 0
        if self.capture_state != "capturing":
            return
        position = self.capture_index
        for subarray, word in enumerate(iq_words):
            self.captured[subarray][position] = word & MASK24
            self.capture_ram[subarray >> 1][((subarray & 1) << 7) | position] = word & MASK24
        self.capture_index += 1
        if self.capture_index == PREAMBLE_LENGTH:
            self.capture_state = "refining"
            self.refine_wait = self.refine_delay
            if self.refine_wait == 0:
                self._finish_refinement()

    def _finish_refinement(self):
        """Refinement result: REF record, and the loop load when LOOP_EN."""
        f_est, total = refine(self.captured, self.pre)
        self.last_refine = (f_est, total)
        self.capture_state = "idle"
        self._offer("ref", ref_record(self.capture_beam, f_est, total))
        if self.fields["CTRL"] & CTRL_LOOP_EN:
            self._load_freq(f_est)
            self.rate = 0
            self._start_hold(self.selected_beam)

    def _combine(self, outputs, events):
        """Combiner, noise floor, track loop and peak search for one set of correlations."""
        beam = outputs[0][0]
        c_i = sum(out[1] for out in outputs if out is not None)
        c_q = sum(out[2] for out in outputs if out is not None)
        self.clip_count = min(self.clip_count + sum(1 for out in outputs if out and out[3]), MASK32)
        power = ((c_i >> 2) ** 2 + (c_q >> 2) ** 2) & MASK32
        n = (self.corr_count[beam] + self.fields["LAG"] + 127) & MASK16
        self.corr_count[beam] = (self.corr_count[beam] + 1) & MASK32

        # noise floor and threshold, the floor with 16 fraction bits; a hit counts as its P capped
        # at max(F, 1) x THRESHOLD / 16
        hit = False
        floor = (self.floor[beam] << 16) | self.floor_fraction[beam]
        if self.seeds[beam] < 16:
            if self.seeds[beam] == 0:
                floor = power << 16
            else:
                floor += ((power << 16) - floor) >> 4
            self.seeds[beam] += 1
        else:
            scaled = max(self.floor[beam], 1) * self.fields["THRESHOLD"]
            hit = power * 16 > scaled
            target = scaled << 12 if hit else power << 16
            floor += (target - floor) >> self.fields["ALPHA"]
        self.floor[beam] = floor >> 16
        self.floor_fraction[beam] = floor & 0xFFFF
        self.last_combined = (beam, c_i, c_q, power, hit)

        # track loop
        ctrl = self.fields["CTRL"]
        if hit and beam == self.selected_beam and ctrl & CTRL_LOOP_EN and not self._held(n):
            self._loop_update(c_i, c_q)

        # peak search, abandoned while SEARCH_EN is clear
        if not ctrl & CTRL_SEARCH_EN:
            self.peak = None
            return
        if self.peak is None:
            if hit:
                self.peak = [power, beam, n, 0]
            return
        if hit and power > self.peak[0]:
            self.peak = [power, beam, n, 0]
            return
        self.peak[3] += 1
        if self.peak[3] == PEAK_HOLD:
            best_power, best_beam, n_peak, _ = self.peak
            self.peak = None
            self._detect(best_beam, best_power, n_peak, events)

    def _loop_update(self, c_i, c_q):
        """One track-loop step from a hit of the selected beam, started in the present cycle.

        The steps reach the oscillator through advance(), and a due LOOP record is offered there
        once freq holds the step's high half.
        """
        error = sat16((c_q if c_i >= 0 else -c_q) >> 2)
        gain = self.fields["LOOP_GAIN"]
        freq_step = (error << FREQ_FRACTION_BITS) >> (gain & 0x1F)
        rate_step = ((error << RATE_STEP_SHIFT) >> ((gain >> 8) & 0x1F)) & MASK24
        report_beam = None
        divider = self.fields["REPORT_DIV"]
        if divider == 0:
            self.loop_updates = 0
        else:
            self.loop_updates += 1
            if self.loop_updates >= divider:
                self.loop_updates = 0
                report_beam = self.selected_beam
        self.loop_step = (self.cycle, freq_step, rate_step, report_beam)

    def _detect(self, beam, power, n_peak, events):
        """Detection event: beam select, DET record and capture arming, or DET_IGNORED."""
        busy = (self.capture_state != "idle" or self.held["ref"] is not None or self.mbist_busy)
        if busy:
            self.det_ignored = min(self.det_ignored + 1, MASK16)
            events.append(("ignored", beam, power, n_peak))
            return
        events.append(("detect", beam, power, n_peak))
        if self.hold_active and beam != self.selected_beam:
            self._start_hold(beam)
        self.selected_beam = beam
        events.append(("bsel", beam))
        self._offer("det", det_record(beam, power, n_peak))
        if self.fields["CTRL"] & CTRL_CAPTURE_EN:
            self.capture_state = "armed"
            self.capture_beam = beam
            self.capture_start = (n_peak + self.fields["CAP_DELAY"]) & MASK16

    # STREAM

    def _offer(self, kind, word):
        """Offer a record to its holding register under that register's rule."""
        if kind == "det" and self.held["det"] is not None:
            self.drop_det = min(self.drop_det + 1, MASK16)
            return
        if kind == "loop" and self.held["loop"] is not None:
            self.drop_loop = min(self.drop_loop + 1, MASK16)
        self.held[kind] = word

    def _advance_stream(self, events):
        """Move held records into the stream in priority order and send them while dm_ready."""
        while True:
            for kind in ("det", "ref", "loop"):
                if len(self.pipeline) < self.stream_slots and self.held[kind] is not None:
                    self.pipeline.append(self.held[kind])
                    self.held[kind] = None
            if self.dm_ready and self.pipeline:
                events.append(("record", self.pipeline.pop(0)))
                continue
            if self.dm_ready and any(word is not None for word in self.held.values()):
                # a stream without slots sends straight from the holding registers
                for kind in ("det", "ref", "loop"):
                    if self.held[kind] is not None:
                        events.append(("record", self.held[kind]))
                        self.held[kind] = None
                        break
                continue
            return

    def set_ready(self, ready):
        """Set dm_ready; returns the records sent at once."""
        self.dm_ready = ready
        events = []
        self._advance_stream(events)
        return events
