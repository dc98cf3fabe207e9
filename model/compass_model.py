import math
import random

CLK_HZ = 140e6
CYCLES_PER_BEAM_SAMPLE = 16
BEAM_RATE_HZ = CLK_HZ / CYCLES_PER_BEAM_SAMPLE
PREAMBLE_LENGTH = 128
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF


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
        """One write on the cfg bus (0 LAG, 1 SHIFT, 8..15 COEFF); returns True if it restarted."""
        data &= MASK32
        if addr == 0:
            if not 1 <= data <= 64:
                return False
            self.lag = data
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
