diff -ruN a/designs/subarray_corr.json b/designs/subarray_corr.json
--- a/designs/subarray_corr.json	2026-12-21 04:52:44.730669143 +0000
+++ b/designs/subarray_corr.json	2026-12-21 04:52:44.734516537 +0000
@@ -32,7 +32,8 @@
       "+test=memory_test",
       "+test=clip_peak",
       "+test=overrun",
-      "+test=first_cycle"
+      "+test=first_cycle",
+      "+test=window"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tests/gen_partition_cases.py b/tests/gen_partition_cases.py
--- a/tests/gen_partition_cases.py	2026-12-21 04:52:44.734669142 +0000
+++ b/tests/gen_partition_cases.py	2026-12-21 04:52:49.006671883 +0000
@@ -39,6 +39,7 @@
 EXPECT_FILES = {"expect.hex": 2, "expect_lanes4.hex": 4}
 
 ADDR_LAG = 0
+LAG_FRAMED = 0x80
 ADDR_SHIFT = 1
 ADDR_COEFF = 8
 
@@ -67,6 +68,8 @@
         self.peaks = []
         self.outputs = 0
         self.clipped = 0
+        self.unwindowed = None
+        self.window_changes = {}
 
     # STIMULUS LINES
     def _op(self, op, flags=0, delay=0, arg=0, payload=0):
@@ -86,6 +89,11 @@
         if peak:
             self.peaks.append((beam, start + model.PREAMBLE_LENGTH - 1))
 
+    def add_data(self, beam, start, count, amplitude):
+        """QPSK symbols on the preamble's four points on beam at stream positions start..start+count-1."""
+        codes = [self.rng.randrange(4) for _ in range(count)]
+        self.preambles.append((beam, start, model.tone_preamble(codes, amplitude, 0.0, start=start)))
+
     def _signal(self, beam, position):
         value = model.noise_complex(self.rng, self.noise_scale[beam])
         for preamble_beam, start, symbols in self.preambles:
@@ -119,6 +127,11 @@
         produced = False
         for file_name, partition in self.partitions.items():
             result = partition.push(beam, iq, phasor)
+            if self.unwindowed is not None:
+                open_result = self.unwindowed[file_name].push(beam, iq, phasor)
+                if open_result != result:
+                    key = (file_name, partition.lag)
+                    self.window_changes[key] = self.window_changes.get(key, 0) + 1
             if result is None:
                 continue
             produced = True
@@ -141,6 +154,9 @@
 
     def cfg(self, addr, data, delay=1):
         restarted = [partition.cfg_write(addr, data) for partition in self.partitions.values()]
+        if self.unwindowed is not None:
+            for partition in self.unwindowed.values():
+                partition.cfg_write(addr, data & ~LAG_FRAMED if addr == ADDR_LAG else data)
         flags = FLAG_RESTART if restarted[0] else 0
         self._op(OP_CFG, flags, delay, addr, data)
         if restarted[0]:
@@ -159,8 +175,14 @@
         self._op(OP_RESET, 0, delay, 0, cycles)
         for file_name, lanes in EXPECT_FILES.items():
             self.partitions[file_name] = model.Partition(lanes)
+        if self.unwindowed is not None:
+            self.compare_unwindowed()
         self._marker()
 
+    def compare_unwindowed(self):
+        """Run a copy of each partition with FRAMED kept clear and count the outputs that differ."""
+        self.unwindowed = {file_name: model.Partition(lanes) for file_name, lanes in EXPECT_FILES.items()}
+
     def memory_test(self, traffic, delay=1, wait=True, at_end=False):
         """Start a memory test; unless wait is False the bench waits for its end.
 
@@ -293,9 +315,17 @@
     case.samples(4 * 10)
 
     # lag change in mid-traffic, upper bits ignored
-    case.cfg(ADDR_LAG, 0x0000_0FB0, delay=2)
+    case.cfg(ADDR_LAG, 0x0000_0F30, delay=2)
     case.samples(4 * 200 + 1)
 
+    # bit 7 sets FRAMED with the lag, and rejected writes keep both
+    case.cfg(ADDR_LAG, 0xFFFF_FFB0, delay=2)
+    case.samples(4 * 200 + 1)
+    case.cfg(ADDR_LAG, 0x0000_0041, delay=1)
+    case.samples(4 * 10 + 1)
+    case.cfg(ADDR_LAG, 0x0000_0F00, delay=3)
+    case.samples(4 * 10)
+
     # shift change in mid-traffic, upper bits ignored
     case.cfg(ADDR_SHIFT, 0xFFFF_FFEA, delay=1)
     case.samples(4 * 190)
@@ -407,6 +437,72 @@
     return case
 
 
+def lay_out(case, beam, starts, end, codes, amplitude):
+    """QPSK data on a beam up to end, with a preamble at each of the starts."""
+    position = 0
+    for start in starts:
+        case.add_data(beam, position, start - position, amplitude)
+        case.add_preamble(beam, start, codes, amplitude)
+        position = start + model.PREAMBLE_LENGTH
+    case.add_data(beam, position, end - position, amplitude)
+
+
+def case_window():
+    case = Case("window", seed=909)
+    codes = model.preamble_codes(37)
+    case.noise_scale = [60.0] * 4
+    amplitude = 500.0
+    shift = 17
+    case.compare_unwindowed()
+    case.reset()
+
+    def framed_run(lag, beams):
+        case.configure(lag | LAG_FRAMED, shift, model.coeff_words_for(codes, lag), delay=2)
+        case.restart_positions()
+        first = lag + 127 + 20
+        end = first + 20 + 128 + 40
+        for beam in range(4):
+            starts = [first + 20 * index for index, preamble_beam in enumerate(beams) if preamble_beam == beam]
+            lay_out(case, beam, starts, end, codes, amplitude)
+        case.samples(4 * end)
+        return end
+
+    # FRAMED at each lag, a preamble in QPSK data on two beams after the warm-up
+    for lag, beams in ((1, (1, 3)), (16, (2, 0)), (64, (3, 1))):
+        position = framed_run(lag, beams)
+
+    # FRAMED toggled in mid-traffic at L 64: cleared, set again with the upper bits ignored, kept
+    # by a rejected write, and cleared by a write that meets a sample. A preamble follows each
+    # write, after the warm-up where the write restarts.
+    settle = 64 + 127 + 20
+    tail = model.PREAMBLE_LENGTH + 40
+    waits = (settle, settle, 13, settle)
+    toggles = [position]
+    for wait in waits[:-1]:
+        toggles.append(toggles[-1] + wait + tail)
+    end = toggles[-1] + waits[-1] + tail
+    case.restart_positions()
+    case.position = [position] * 4
+    for beam, toggle, wait in zip((0, 2, 1, 3), toggles, waits):
+        lay_out(case, beam, [toggle + wait], end, codes, amplitude)
+    case.cfg(ADDR_LAG, 64, delay=1)
+    case.samples(4 * 20)
+    case.cfg(ADDR_LAG, 0x0000_00C1, delay=2)
+    case.samples(4 * (toggles[1] - toggles[0] - 20))
+    case.cfg(ADDR_LAG, 0xFFFF_FF00 | LAG_FRAMED | 64, delay=2)
+    case.samples(4 * (toggles[2] - toggles[1]))
+    case.cfg(ADDR_LAG, 0x0000_0041, delay=3)
+    case.samples(4 * (toggles[3] - toggles[2]))
+    case.sample(early=2, write=(ADDR_LAG, 64))
+    case.samples(4 * (end - toggles[3]) - 1)
+
+    # FRAMED at L 37, where the lane holding k = 80 to 95 keeps taps 0 to 10, and at L 48,
+    # where lane 3 at 4 lanes is masked whole in slot 1 while lane 2 is kept
+    for lag, beams in ((37, (0, 2)), (48, (1, 3))):
+        framed_run(lag, beams)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "lag_limits": case_lag_limits,
@@ -416,6 +512,7 @@
     "clip_peak": case_clip_peak,
     "overrun": case_overrun,
     "first_cycle": case_first_cycle,
+    "window": case_window,
 }
 
 
@@ -475,6 +572,10 @@
         ratio = peak_ratio(case)
         note = "" if ratio is None else f", weakest peak {ratio:.1f} times the strongest other"
         print(f"{name}: {ops} operations, {outputs} correlations, {clipped} clipped{note}")
+        if case.window_changes:
+            changes = ", ".join(f"{count} correlations at {lanes} lanes and L {lag}" for (file_name, lag), count
+                                in sorted(case.window_changes.items()) for lanes in [EXPECT_FILES[file_name]])
+            print(f"{name}: the window changes {changes}")
 
     if not args.check:
         return 0
