diff -ruN a/model/compass_model.py b/model/compass_model.py
--- a/model/compass_model.py	2026-12-20 23:36:18.957449556 +0000
+++ b/model/compass_model.py	2026-12-20 23:41:05.886181722 +0000
@@ -133,6 +133,36 @@
     return d_i, d_q, d_i != r_i or d_q != r_q
 
 
+# CORRELATION WINDOW
+
+def tap_window(lag, framed):
+    """Per-tap enables of the correlation: with FRAMED, tap k counts only when k + L <= 127."""
+    return [not framed or k + lag <= 127 for k in range(128)]
+
+
+def lane_slots(n_lanes):
+    """Lanes and slots per beam-sample of an N_LANES build (N_LANES 3 builds 2)."""
+    lanes = 2 if n_lanes == 3 else n_lanes
+    return lanes, 8 // lanes
+
+
+def lane_taps(n_lanes, lane, slot):
+    """The k of the lane's 16 taps (bit j of its window mask) in a slot of the schedule."""
+    lanes, slots = lane_slots(n_lanes)
+    if lanes == 4:
+        group, half = divmod(lane, 2)
+        segment = (group + 1) * slots - 1 - slot
+        return [32 * segment + 16 * half + j for j in range(16)]
+    segment = (lane + 1) * slots - 1 - slot
+    return [16 * segment + j for j in range(16)]
+
+
+def lane_window(n_lanes, lane, slot, lag, framed):
+    """16-bit window mask of a lane in a slot: bit j set when tap j of the lane counts."""
+    window = tap_window(lag, framed)
+    return sum(1 << j for j, k in enumerate(lane_taps(n_lanes, lane, slot)) if window[k])
+
+
 # PARTITION
 
 class Partition:
@@ -147,6 +177,8 @@
         self.segments = 128 // self.segment_length
         self.cycles_per_sample = {1: 8, 2: 4, 3: 4, 4: 2}[n_lanes]
         self.lag = 16
+        self.framed = False
+        self.window = [True] * 128
         self.shift = 8
         self.coeff = [0] * 128
         self.testing = False
@@ -165,13 +197,15 @@
     def cfg_write(self, addr, data):
         """One write on the cfg bus (0 LAG, 1 SHIFT, 8..15 COEFF); returns True if it restarted.
 
-        A LAG write is accepted when wdata[6:0] is 1 to 64.
+        A LAG write is accepted when wdata[6:0] is 1 to 64, and then sets FRAMED from wdata[7].
         """
         data &= MASK32
         if addr == 0:
             if not 1 <= data & 0x7F <= 64:
                 return False
             self.lag = data & 0x7F
+            self.framed = bool(data & 0x80)
+            self.window = tap_window(self.lag, self.framed)
         elif addr == 1:
             self.shift = data & 31
         elif 8 <= addr <= 15:
@@ -238,15 +272,18 @@
         taps.pop()
         taps.insert(0, (d_i, d_q))
 
-        # segment sums
+        # segment sums, tap k = base + j
         length = self.segment_length
         coeff = self.coeff
+        window = self.window
         sums = []
         for segment in range(self.segments):
             y_i = 0
             y_q = 0
             base = segment * length
             for j in range(length):
+                if not window[base + j]:
+                    continue
                 t_i, t_q = taps[j]
                 code = coeff[base + j]
                 if code == 0:
@@ -493,17 +530,18 @@
     "ID": 0x00, "CTRL": 0x01, "LAG": 0x02, "SHIFT": 0x03, "THRESHOLD": 0x04, "ALPHA": 0x05,
     "CAP_DELAY": 0x06, "LOOP_GAIN": 0x07, "REPORT_DIV": 0x08, "STATUS": 0x09,
     "DET_IGNORED": 0x0A, "DROP_DET": 0x0B, "DROP_LOOP": 0x0C, "CLIP_COUNT": 0x0D,
-    "OVERRUN": 0x0E, "CLEAR": 0x0F, "NCO_FREQ": 0x20, "NCO_RATE": 0x21,
+    "OVERRUN": 0x0E, "CLEAR": 0x0F, "NCO_FREQ": 0x20, "NCO_RATE": 0x21, "FRAME": 0x22,
 }
 REGISTERS.update({f"COEFF{i}": 0x10 + i for i in range(8)})
 REGISTERS.update({f"PRE{i}": 0x18 + i for i in range(8)})
 REGISTERS.update({f"CORR_COUNT{i}": 0x24 + i for i in range(4)})
 REGISTER_NAMES = {number: name for name, number in REGISTERS.items()}
 
-ID_VALUE = 0xC0A50002
+ID_VALUE = 0xC0A50003
 CTRL_SEARCH_EN = 1
 CTRL_CAPTURE_EN = 2
 CTRL_LOOP_EN = 4
+LAG_FRAMED = 0x80
 
 # settable fields and their masks
 FIELD_MASKS = {
@@ -562,10 +600,15 @@
         self.loop_step = None
         self.loop_report = None
 
-        # loop
+        # loop and frame gate
         self.loop_updates = 0
         self.hold_active = False
         self.hold_end = 0
+        self.framed = False
+        self.frame_length = 0
+        self.gate_width = 0
+        self.gate_armed = False
+        self.gate_expect = 0
 
         # capture and refinement
         self.capture_state = "idle"
@@ -596,7 +639,8 @@
         elif name == "LAG":
             if 1 <= value & 0x7F <= 64:
                 self.fields["LAG"] = value & 0x7F
-                self._forward(0, value)
+                self.framed = bool(value & LAG_FRAMED)
+                self._forward(0, value & 0xFF)
         elif name == "SHIFT":
             self.fields["SHIFT"] = value & 0x1F
             self._forward(1, value)
@@ -618,6 +662,10 @@
             self._start_hold(self.selected_beam)
         elif name == "NCO_RATE":
             self.rate = value & MASK24
+        elif name == "FRAME":
+            self.frame_length = value & MASK16
+            self.gate_width = (value >> 16) & 0xF
+            self.gate_armed = False
 
     def read(self, addr):
         """Register read; unlisted addresses read 0."""
@@ -625,6 +673,8 @@
             return ID_VALUE
         if addr == REGISTERS["STATUS"]:
             return self.status()
+        if addr == REGISTERS["LAG"]:
+            return self.fields["LAG"] | self.framed << 7
         if 0x01 <= addr <= 0x08:
             return self.fields[REGISTER_NAMES[addr]]
         if addr == REGISTERS["DET_IGNORED"]:
@@ -645,6 +695,8 @@
             return self.freq
         if addr == REGISTERS["NCO_RATE"]:
             return self.rate
+        if addr == REGISTERS["FRAME"]:
+            return self.gate_width << 16 | self.frame_length
         if 0x24 <= addr <= 0x27:
             return self.corr_count[addr - 0x24]
         return 0
@@ -673,6 +725,7 @@
         self.sample_count = [0] * 4
         self.since_accepted = 1 << 30
         self.hold_active = False
+        self.gate_armed = False
         self.restart_combiner()
 
     def restart_combiner(self):
@@ -696,6 +749,7 @@
             partition.start_test()
         self.restart_combiner()
         self.hold_active = False
+        self.gate_armed = False
         self.capture_state = "idle"
         self.refine_wait = 0
 
@@ -895,10 +949,14 @@
         self.floor_fraction[beam] = floor & 0xFFFF
         self.last_combined = (beam, c_i, c_q, power, hit)
 
-        # track loop
+        # track loop, gated by the state before this correlation
         ctrl = self.fields["CTRL"]
-        if hit and beam == self.selected_beam and ctrl & CTRL_LOOP_EN and not self._held(n):
+        in_gate = self._in_gate(n)
+        gate_open = self.frame_length == 0 or (self.gate_armed and in_gate)
+        if hit and beam == self.selected_beam and ctrl & CTRL_LOOP_EN and not self._held(n) and gate_open:
             self._loop_update(c_i, c_q)
+        if beam == self.selected_beam:
+            self._follow_gate(n, hit, in_gate)
 
         # peak search, abandoned while SEARCH_EN is clear
         if not ctrl & CTRL_SEARCH_EN:
@@ -917,6 +975,20 @@
             self.peak = None
             self._detect(best_beam, best_power, n_peak, events)
 
+    def _in_gate(self, n):
+        """True when index n lies within GATE of the expected peak, compared as a signed 16-bit difference."""
+        return abs(to_signed(n - self.gate_expect, 16)) <= self.gate_width
+
+    def _follow_gate(self, n, hit, in_gate):
+        """Frame gate after a correlation of the selected beam: follow a hit in the gate, or
+        advance by FRAME_LEN once the gate has passed empty."""
+        if not self.gate_armed:
+            return
+        if hit and in_gate:
+            self.gate_expect = (n + self.frame_length) & MASK16
+        elif to_signed(n - self.gate_expect, 16) > self.gate_width:
+            self.gate_expect = (self.gate_expect + self.frame_length) & MASK16
+
     def _loop_update(self, c_i, c_q):
         """One track-loop step from a hit of the selected beam, started in the present cycle.
 
@@ -949,6 +1021,8 @@
         if self.hold_active and beam != self.selected_beam:
             self._start_hold(beam)
         self.selected_beam = beam
+        self.gate_armed = True
+        self.gate_expect = (n_peak + self.frame_length) & MASK16
         events.append(("bsel", beam))
         self._offer("det", det_record(beam, power, n_peak))
         if self.fields["CTRL"] & CTRL_CAPTURE_EN:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-20 23:36:18.957729758 +0000
+++ b/model/test_model.py	2026-12-21 00:40:57.501399822 +0000
@@ -15,7 +15,7 @@
 UNITY = model.PHASOR_TABLE[0]
 
 
-def reference_correlation(samples, phasors, lag, shift, codes):
+def reference_correlation(samples, phasors, lag, shift, codes, framed=False):
     """Unsaturated T_0 of one beam written straight from the equations."""
     x = []
     for word, phase_word in zip(samples, phasors):
@@ -33,6 +33,8 @@
     for n in range(len(d)):
         total = 0j
         for k in range(min(128, n + 1)):
+            if framed and k + lag > 127:
+                continue
             total += d[n - k] * (1j ** codes[k])
         out.append((int(total.real), int(total.imag)))
     return out
@@ -382,7 +384,7 @@
 
     def test_register_reset_values(self):
         top = model.Top()
-        expected = {"ID": 0xC0A50002, "CTRL": 0, "LAG": 16, "SHIFT": 8, "THRESHOLD": 0x40, "ALPHA": 6,
+        expected = {"ID": 0xC0A50003, "CTRL": 0, "LAG": 16, "SHIFT": 8, "THRESHOLD": 0x40, "ALPHA": 6,
                     "CAP_DELAY": 0x1000, "LOOP_GAIN": 0x0108, "REPORT_DIV": 16, "STATUS": 0,
                     "NCO_FREQ": 0, "NCO_RATE": 0, "COEFF3": 0, "PRE7": 0, "CORR_COUNT2": 0}
         for name, value in expected.items():
@@ -404,7 +406,7 @@
         self.assertEqual(top.read(REG["LAG"]), 64)
         self.assertEqual([p.lag for p in top.partitions], [64] * 4)
         top.write(REG["ID"], 0)
-        self.assertEqual(top.read(REG["ID"]), 0xC0A50002)
+        self.assertEqual(top.read(REG["ID"]), 0xC0A50003)
         top.write(REG["NCO_FREQ"], 0x1234567)
         self.assertEqual(top.read(REG["NCO_FREQ"]), 0x234567)
 
@@ -1224,5 +1226,448 @@
         self.assertLessEqual(max(abs(error) for _, error, _ in window), FREQ_TOLERANCE)
 
 
+
+# FRAMED TRAFFIC
+
+FRAME_LENGTH = 1024
+FRAMED_GATE = 2
+FRAMED_SETTLE = {64: 1300000, 16: 3000000}     # cycles from the loop load to the window
+FRAMED_WINDOW = {64: 4200000, 16: 5500000}
+FRAMED_GAINS = {64: 0x0005, 16: 0x0005}
+
+
+def framed_top(lag, framed, frame_len, gate, loop_gain, codes):
+    """Top set up for framed traffic on beam 2 with the coefficients of a single preamble."""
+    top = model.Top()
+    top.write(REG["LAG"], lag | (model.LAG_FRAMED if framed else 0))
+    top.write(REG["SHIFT"], 18)
+    top.write(REG["THRESHOLD"], 0xFF)
+    for index, word in enumerate(model.coeff_words_for(codes, lag)):
+        top.write(REG["COEFF0"] + index, word)
+    for index, word in enumerate(model.pre_words(codes)):
+        top.write(REG["PRE0"] + index, word)
+    top.write(REG["FRAME"], gate << 16 | frame_len)
+    top.write(REG["LOOP_GAIN"], loop_gain)
+    top.write(REG["CAP_DELAY"], FRAME_LENGTH - 127)
+    top.write(REG["REPORT_DIV"], 1)
+    return top
+
+
+def framed_symbol(codes, data, n):
+    """Code of beam-sample n: the preamble in the first 128 samples of each frame, QPSK data after it."""
+    position = n % FRAME_LENGTH
+    return codes[position] if position < model.PREAMBLE_LENGTH else data.randrange(4)
+
+
+def framed_word(value, turn, rng):
+    return model.to_iq24(value * turn + complex(bench_noise(rng, 9), bench_noise(rng, 9)))
+
+
+def track_framed(seed, lag=64, framed=True, frame_len=FRAME_LENGTH, gate=FRAMED_GATE, loop_gain=None,
+                 settle=None, window=None, ramp_hz_per_s=RAMP_HZ_PER_S, threshold=0xFF):
+    """Framed traffic on beam 2 at the Doppler ramp, from detection to the end of the window.
+
+    The detection is made at THRESHOLD 0xFF, and threshold applies after it. Returns the window's
+    LOOP records as (cycle, freq error in NCO units, rate in Hz/s) and the selected beam's data hits
+    after the detection that the loop took or that only the frame gate kept from it, as (cycle,
+    index, taken). A data hit is one whose index is more than GATE from the preamble's last sample.
+    """
+    codes = model.preamble_codes(7)
+    loop_gain = FRAMED_GAINS[lag] if loop_gain is None else loop_gain
+    settle = FRAMED_SETTLE[lag] if settle is None else settle
+    window = FRAMED_WINDOW[lag] if window is None else window
+    top = framed_top(lag, framed, frame_len, gate, loop_gain, codes)
+    top.write(REG["CTRL"], model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN)
+
+    rng = random.Random(seed)
+    data = random.Random(seed + 1000)
+    turns = [complex(math.cos(a), math.sin(a)) for a in (rng.uniform(0, 2 * math.pi) for _ in range(4))]
+    peak = model.PREAMBLE_LENGTH - 1
+    load = None
+    detected = False
+    window_records = []
+    data_hits = []
+    n = 0
+    while load is None or top.cycle < load + settle + window:
+        t = n / model.BEAM_RATE_HZ
+        angle = (2 * math.pi * (TRACK_OFFSET_HZ * t + 0.5 * ramp_hz_per_s * t * t)
+                 + framed_symbol(codes, data, n) * math.pi / 2)
+        value = 800 * complex(math.cos(angle), math.sin(angle))
+        events = top.push_samples(2, [framed_word(value, turn, rng) for turn in turns], 16)
+        if any(event[0] == "detect" for event in events):
+            top.write(REG["CTRL"], model.CTRL_LOOP_EN)
+            top.write(REG["THRESHOLD"], threshold)
+            detected = True
+        if load is None and top.last_refine is not None:
+            load = top.cycle
+
+        # data hits that passed every condition of the loop but the gate
+        combined = top.last_combined
+        if detected and combined and combined[4] and combined[0] == top.selected_beam:
+            index = (top.corr_count[2] - 1 + lag + 127) & 0xFFFF
+            distance = abs((index - peak + FRAME_LENGTH // 2) % FRAME_LENGTH - FRAME_LENGTH // 2)
+            taken = top.loop_step is not None and top.loop_step[0] == top.cycle
+            if distance > FRAMED_GATE and (taken or top.fields["CTRL"] & model.CTRL_LOOP_EN
+                                           and not top._held(index)):
+                data_hits.append((top.cycle, index, taken))
+
+        doppler = model.hz_to_nco(TRACK_OFFSET_HZ + ramp_hz_per_s * t)
+        for event in events:
+            if event[0] == "record" and load is not None and top.cycle >= load + settle:
+                fields = model.decode_record(event[1])
+                if fields["type"] == model.RECORD_LOOP:
+                    window_records.append((top.cycle, fields["freq"] - doppler, model.rate_to_hz_per_s(fields["rate"])))
+        n += 1
+    return window_records, data_hits
+
+
+def framed_discriminator_errors(offset_hz, lag=TRACK_LAG, frames=12, framed=True):
+    """e of each preamble peak on beam 2 in framed traffic, with the oscillator held at 20 kHz and
+    the signal at 20 kHz + offset_hz."""
+    codes = model.preamble_codes(7)
+    top = framed_top(lag, framed, 0, 0, 0x0108, codes)
+    top.write(REG["NCO_FREQ"], model.hz_to_nco(TRACK_OFFSET_HZ))
+    offset_hz += model.nco_to_hz(model.hz_to_nco(TRACK_OFFSET_HZ))
+    rng = random.Random(5)
+    data = random.Random(6)
+    turns = [complex(math.cos(a), math.sin(a)) for a in (rng.uniform(0, 2 * math.pi) for _ in range(4))]
+    errors = []
+    for n in range(FRAME_LENGTH * (frames + 1)):
+        angle = 2 * math.pi * offset_hz * n / model.BEAM_RATE_HZ + framed_symbol(codes, data, n) * math.pi / 2
+        value = 800 * complex(math.cos(angle), math.sin(angle))
+        top.push_samples(2, [framed_word(value, turn, rng) for turn in turns], 16)
+        combined = top.last_combined
+        if combined and n % FRAME_LENGTH == model.PREAMBLE_LENGTH - 1:
+            c_i, c_q = combined[1], combined[2]
+            errors.append(model.sat16((c_q if c_i >= 0 else -c_q) >> 2))
+    return errors[-frames:]
+
+
+def kd_framed(lag):
+    """N d 2 pi L / f_b at SHIFT 18 and amplitude 800, with N = 128 - L."""
+    x = 800 * 2047 / 256
+    return (128 - lag) * x * x / 2 ** 18 * 2 * math.pi * lag / model.BEAM_RATE_HZ
+
+
+def framed_loop(lag, loop_gain):
+    """wn and z of the loop in framed traffic for a LOOP_GAIN word, T = 16 FRAME_LEN cycles."""
+    kf = loop_gain & 0x1F
+    kr = (loop_gain >> 8) & 0x1F
+    period = 16 * FRAME_LENGTH / model.CLK_HZ
+    a = 8.3447 * 2.0 ** -kf
+    b = 0.2720 * 2.0 ** (8 - kr)
+    wn = math.sqrt(kd_framed(lag) * b / period)
+    return wn, kd_framed(lag) * a / period / (2 * wn)
+
+
+def framed_gain(lag):
+    """LOOP_GAIN for framed traffic: KR 0 for the highest wn, and the largest KF that keeps z at 0.6 or above."""
+    kf = 0
+    while framed_loop(lag, kf + 1)[1] >= 0.6:
+        kf += 1
+    return kf
+
+
+
+class FramedWindow(unittest.TestCase):
+
+    def check_windowed(self, lag, n_lanes, seed):
+        rng = random.Random(seed)
+        codes = [rng.randrange(4) for _ in range(128)]
+        samples = [model.noise_iq(rng, 300) for _ in range(lag + 300)]
+        phasors = [model.phasor(rng.randrange(256)) for _ in samples]
+        partition = model.Partition(n_lanes)
+        partition.configure(lag=lag | model.LAG_FRAMED, shift=15, coeff_words=model.pack_codes(codes))
+        outputs = run_beam(partition, 1, samples, phasors)
+        windowed = reference_correlation(samples, phasors, lag, 15, codes, framed=True)
+        whole = reference_correlation(samples, phasors, lag, 15, codes)
+        for n in range(lag + 127, len(samples)):
+            self.assertEqual(outputs[n], (1, windowed[n][0], windowed[n][1], False), f"n={n}")
+        differ = sum(1 for n in range(lag + 127, len(samples)) if windowed[n] != whole[n])
+        self.assertGreater(differ, 150)
+
+    def test_window_per_tap(self):
+        for lag in (1, 16, 64):
+            window = model.tap_window(lag, True)
+            self.assertEqual([k for k in range(128) if window[k]], list(range(128 - lag)))
+            self.assertEqual(model.tap_window(lag, False), [True] * 128)
+
+    def test_windowed_correlation_at_lag_1_16_and_64(self):
+        self.check_windowed(1, 2, 31)
+        self.check_windowed(16, 2, 32)
+        self.check_windowed(64, 2, 33)
+
+    def test_windowed_correlation_at_every_lane_count(self):
+        self.check_windowed(16, 4, 34)
+        self.check_windowed(16, 1, 35)
+        self.check_windowed(40, 3, 36)
+
+    def test_lane_masks_follow_each_schedule(self):
+        # coefficient word of a lane in a slot, as psum_engine selects it
+        def word(n_lanes, lane, slot):
+            lanes = 2 if n_lanes == 3 else n_lanes
+            slots = 8 // lanes
+            if lanes == 4:
+                return 2 * ((lane // 2 + 1) * slots - 1 - slot) + lane % 2
+            return (lane + 1) * slots - 1 - slot
+
+        for n_lanes in (1, 2, 3, 4):
+            lanes, slots = model.lane_slots(n_lanes)
+            seen = []
+            for lane in range(lanes):
+                for slot in range(slots):
+                    taps = model.lane_taps(n_lanes, lane, slot)
+                    self.assertEqual(taps, [16 * word(n_lanes, lane, slot) + j for j in range(16)])
+                    seen += taps
+                    for lag in (1, 16, 64):
+                        mask = model.lane_window(n_lanes, lane, slot, lag, True)
+                        self.assertEqual(mask, sum(1 << j for j, k in enumerate(taps) if k + lag <= 127))
+                        self.assertEqual(model.lane_window(n_lanes, lane, slot, lag, False), 0xFFFF)
+            self.assertEqual(sorted(seen), list(range(128)))
+
+        # four lanes at L 16, pair 1 in slot 0: lane 3 holds only straddling taps
+        self.assertEqual(model.lane_taps(4, 3, 0), list(range(112, 128)))
+        self.assertEqual(model.lane_window(4, 3, 0, 16, True), 0)
+        self.assertEqual(model.lane_window(4, 2, 0, 16, True), 0xFFFF)
+        self.assertEqual(model.lane_window(4, 2, 1, 64, True), 0)
+        self.assertEqual(model.lane_window(2, 1, 0, 1, True), 0x7FFF)
+
+    def test_lag_word_sets_framed(self):
+        partition = model.Partition()
+        self.assertFalse(partition.framed)
+        self.assertTrue(partition.cfg_write(0, 0x0FB0))
+        self.assertEqual((partition.lag, partition.framed), (48, True))
+        for value in (0x80, 0xC1, 0xFF):
+            self.assertFalse(partition.cfg_write(0, value))
+            self.assertEqual((partition.lag, partition.framed), (48, True))
+        self.assertTrue(partition.cfg_write(0, 0x130))
+        self.assertEqual((partition.lag, partition.framed), (48, False))
+
+        top = model.Top()
+        top.write(REG["LAG"], 0xFFFFFF90)
+        self.assertEqual(top.read(REG["LAG"]), 0x90)
+        self.assertEqual([(p.lag, p.framed) for p in top.partitions], [(16, True)] * 4)
+        top.write(REG["LAG"], 0x80)
+        self.assertEqual(top.read(REG["LAG"]), 0x90)
+        top.write(REG["LAG"], 0x40)
+        self.assertEqual(top.read(REG["LAG"]), 0x40)
+        self.assertEqual([(p.lag, p.framed) for p in top.partitions], [(64, False)] * 4)
+        self.assertEqual(top.read(REG["ID"]), 0xC0A50003)
+        top.write(REG["FRAME"], 0xFFF12345)
+        self.assertEqual(top.read(REG["FRAME"]), 0x12345)
+        self.assertEqual((top.frame_length, top.gate_width), (0x2345, 1))
+
+
+class FrameGate(unittest.TestCase):
+
+    def gated_top(self, frame_len=1024, gate=2):
+        """Top with warm beams, loop on and search off, for correlations driven through _combine."""
+        top = model.Top()
+        top.write(REG["CTRL"], model.CTRL_LOOP_EN)
+        top.write(REG["FRAME"], gate << 16 | frame_len)
+        top.seeds = [16] * 4
+        top.floor = [1000] * 4
+        return top
+
+    def correlate(self, top, n, hit=True, beam=0):
+        """One combined correlation of index n; returns True when the loop took it."""
+        top.corr_count[beam] = (n - LAG - 127) & 0xFFFF
+        top.loop_step = None
+        value = 4000 if hit else 0
+        top._combine([(beam, value, value, False)] + [(beam, 0, 0, False)] * 3, [])
+        self.assertEqual(top.last_combined[4], hit)
+        return top.loop_step is not None
+
+    def test_detection_arms_the_gate_a_frame_on(self):
+        top = self.gated_top()
+        self.assertFalse(self.correlate(top, 1524))
+        top._detect(0, 100, 500, [])
+        self.assertEqual((top.gate_armed, top.gate_expect), (True, 1524))
+        self.assertFalse(self.correlate(top, 1000))
+        self.assertTrue(self.correlate(top, 1524))
+        self.assertEqual(top.gate_expect, 2548)
+
+        # the expected peak wraps with the 16-bit index
+        top._detect(0, 100, 0xFE00, [])
+        self.assertEqual(top.gate_expect, 0x0200)
+        self.assertTrue(self.correlate(top, 0x0201))
+        self.assertEqual(top.gate_expect, 0x0601)
+
+    def test_gate_follows_a_hit_inside_it(self):
+        top = self.gated_top()
+        top._detect(0, 100, 500, [])
+        self.assertTrue(self.correlate(top, 1526))
+        self.assertEqual(top.gate_expect, 2550)
+        self.assertTrue(self.correlate(top, 2548))
+        self.assertEqual(top.gate_expect, 3572)
+        self.assertFalse(self.correlate(top, 3575))
+        self.assertFalse(self.correlate(top, 3569, hit=False))
+
+        # only the first hit in the gate is taken, and the gate moves on with it
+        top._detect(0, 100, 500, [])
+        self.assertTrue(self.correlate(top, 1523))
+        self.assertFalse(self.correlate(top, 1524))
+        self.assertEqual(top.gate_expect, 2547)
+
+    def test_gate_advances_when_it_passes_empty(self):
+        top = self.gated_top()
+        top._detect(0, 100, 500, [])
+        for n in range(1520, 1527):
+            self.assertFalse(self.correlate(top, n, hit=False))
+            self.assertEqual(top.gate_expect, 1524 if n <= 1526 else 2548)
+        self.assertFalse(self.correlate(top, 1527, hit=False))
+        self.assertEqual(top.gate_expect, 2548)
+
+        # a hit past the gate is a data hit: not taken, and the gate still advances
+        self.assertFalse(self.correlate(top, 2551))
+        self.assertEqual(top.gate_expect, 3572)
+        self.assertTrue(self.correlate(top, 3572))
+
+    def test_hit_outside_the_gate_is_not_taken(self):
+        top = self.gated_top(gate=0)
+        top._detect(0, 100, 500, [])
+        self.assertFalse(self.correlate(top, 1000))
+        self.assertFalse(self.correlate(top, 1523))
+        self.assertEqual(top.gate_expect, 1524)
+
+        # correlations of another beam neither reach the loop nor move the gate
+        self.assertFalse(self.correlate(top, 1524, beam=1))
+        self.assertFalse(self.correlate(top, 1530, beam=1))
+        self.assertEqual(top.gate_expect, 1524)
+        self.assertTrue(self.correlate(top, 1524))
+
+    def test_held_hit_in_the_gate_moves_it(self):
+        top = self.gated_top()
+        top._detect(0, 100, 500, [])
+        top.sample_count[0] = 1500
+        top.write(REG["NCO_FREQ"], 9)
+        self.assertFalse(self.correlate(top, 1524))
+        self.assertEqual(top.gate_expect, 2548)
+
+        # the gate runs with the loop off too
+        top.write(REG["CTRL"], 0)
+        self.assertFalse(self.correlate(top, 2549))
+        self.assertEqual(top.gate_expect, 3573)
+
+    def test_restarts_and_frame_writes_disarm(self):
+        top = self.gated_top()
+        disarms = [lambda: top.write(REG["FRAME"], 2 << 16 | 1024),
+                   lambda: top.write(REG["SHIFT"], 8),
+                   lambda: top.write(REG["LAG"], LAG),
+                   lambda: top.write(REG["COEFF3"], 0),
+                   top.mbist_start]
+        for disarm in disarms:
+            top._detect(0, 100, 500, [])
+            self.assertTrue(top.gate_armed)
+            disarm()
+            self.assertFalse(top.gate_armed)
+            if top.mbist_busy:
+                top.mbist_end()
+                self.assertFalse(top.gate_armed)
+            top.seeds = [16] * 4
+            self.assertFalse(self.correlate(top, 1524))
+
+        # a rejected LAG write restarts nothing and keeps the gate
+        top._detect(0, 100, 500, [])
+        top.write(REG["LAG"], 0x80)
+        self.assertTrue(top.gate_armed)
+
+        # a detection of another beam moves the gate to that beam
+        top._detect(1, 100, 700, [])
+        self.assertEqual((top.selected_beam, top.gate_expect), (1, 1724))
+        self.assertFalse(self.correlate(top, 1524))
+        self.assertTrue(self.correlate(top, 1724, beam=1))
+
+    def test_zero_frame_length_is_the_loop_of_release_1_1(self):
+        top = self.gated_top(frame_len=0, gate=15)
+        self.assertFalse(top.gate_armed)
+        for n in (300, 301, 5000, 0xFFFF):
+            self.assertTrue(self.correlate(top, n))
+        top._detect(0, 100, 500, [])
+        for n in (300, 600, 40000):
+            self.assertTrue(self.correlate(top, n))
+        top.write(REG["FRAME"], 15 << 16)
+        self.assertTrue(self.correlate(top, 77))
+
+        # the same run with FRAME never written gives the same records
+        codes = model.preamble_codes(7)
+        runs = []
+        for frame in (None, 0x000F0000):
+            top = configured_top(codes, model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN,
+                                 refine_delay=1)
+            top.write(REG["REPORT_DIV"], 1)
+            if frame is not None:
+                top.write(REG["FRAME"], frame)
+            log, _ = run_frames(top, codes, FIRST + 2 * FRAME + 160, [400, 1200, 1200], seed=10)
+            runs.append(records(log))
+        self.assertEqual(runs[0], runs[1])
+        self.assertGreater(len([r for r in runs[0] if r["type"] == model.RECORD_LOOP]), 2)
+
+
+class FramedTracking(unittest.TestCase):
+
+    def check_requirement(self, window):
+        rates = [rate for _, _, rate in window]
+        self.assertGreaterEqual(len(rates), 70)
+        self.assertLess(abs(sum(rates) / len(rates) - RAMP_HZ_PER_S), RATE_TOLERANCE)
+        self.assertLessEqual(max(abs(error) for _, error, _ in window), FREQ_TOLERANCE)
+
+    # S10: without the window and the gate the loop cannot track framed traffic
+    @unittest.expectedFailure
+    def test_release_1_1_loses_framed_traffic(self):
+        window, _ = track_framed(seed=0, framed=False, frame_len=0)
+        self.check_requirement(window)
+
+    def test_tracks_framed_traffic(self):
+        # Seed 6 has a data hit of the selected beam in the window.
+        window, data_hits = track_framed(seed=6)
+        self.check_requirement(window)
+        self.assertGreater(window[-1][0] - window[0][0], FRAMED_WINDOW[64] - 2 * 16 * FRAME_LENGTH)
+        self.assertEqual([(index, taken) for _, index, taken in data_hits], [(19710, False)])
+
+    def test_data_hit_reaches_the_loop_without_the_gate(self):
+        window, data_hits = track_framed(seed=6, frame_len=0)
+        self.assertEqual([(index, taken) for _, index, taken in data_hits], [(19710, True)])
+        self.assertGreater(max(abs(error) for _, error, _ in window), FREQ_TOLERANCE)
+
+    def test_tracks_framed_traffic_at_lag_16(self):
+        window, _ = track_framed(seed=0, lag=16)
+        self.check_requirement(window)
+
+    def test_gate_keeps_frequent_data_hits_out(self):
+        # At THRESHOLD 0x80 about one data correlation in 2,700 hits, so a short run shows them.
+        records_off, hits_off = track_framed(seed=1, frame_len=0, threshold=0x80, settle=0, window=300000)
+        records_on, hits_on = track_framed(seed=1, threshold=0x80, settle=0, window=300000)
+        self.assertGreaterEqual(len([hit for hit in hits_off if hit[2]]), 3)
+        self.assertGreater(len(records_off), len(records_on))
+        self.assertGreater(max(abs(error) for _, error, _ in records_off), 4 * FREQ_TOLERANCE)
+        self.assertGreaterEqual(len(hits_on), 3)
+        self.assertFalse([hit for hit in hits_on if hit[2]])
+        self.assertEqual({b[0] - a[0] for a, b in zip(records_on, records_on[1:])}, {16 * FRAME_LENGTH})
+
+    def test_framed_discriminator_gain(self):
+        low = framed_discriminator_errors(-100.0)
+        high = framed_discriminator_errors(100.0)
+        centre = framed_discriminator_errors(0.0)
+        self.assertAlmostEqual((statistics.mean(high) - statistics.mean(low)) / 200.0, kd_framed(TRACK_LAG),
+                               delta=0.03)
+        self.assertLess(abs(statistics.mean(centre)), 3.0)
+        for errors in (low, centre, high):
+            self.assertLess(statistics.pstdev(errors), 8.0)
+
+        # the straddling taps pair the preamble with the data before it
+        self.assertGreater(statistics.pstdev(framed_discriminator_errors(0.0, framed=False)), 300.0)
+
+    def test_framed_gains_of_the_rule(self):
+        self.assertEqual({lag: framed_gain(lag) for lag in FRAMED_GAINS}, FRAMED_GAINS)
+        self.assertEqual([framed_gain(lag) for lag in (1, 4, 8, 32, 48)], [3, 4, 4, 5, 5])
+        wn, damping = framed_loop(64, FRAMED_GAINS[64])
+        self.assertAlmostEqual(wn, 523, delta=1)
+        self.assertAlmostEqual(damping, 0.98, delta=0.01)
+        wn, damping = framed_loop(16, FRAMED_GAINS[16])
+        self.assertAlmostEqual(wn, 346, delta=1)
+        self.assertAlmostEqual(damping, 0.65, delta=0.01)
+
+
 if __name__ == "__main__":
     unittest.main()
