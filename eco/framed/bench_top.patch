diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 08:07:57.666163728 +0000
+++ b/design.json	2026-12-21 08:07:57.673718496 +0000
@@ -62,7 +62,8 @@
       "+test=shift",
       "+test=overrun",
       "+test=admission",
-      "+test=oscillator"
+      "+test=oscillator",
+      "+test=framed"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/compass_acq_tb.sv b/tb/compass_acq_tb.sv
--- a/tb/compass_acq_tb.sv	2026-12-21 08:07:57.678163728 +0000
+++ b/tb/compass_acq_tb.sv	2026-12-21 08:07:59.706764066 +0000
@@ -22,9 +22,10 @@
   localparam logic [7:0] PRE0        = 8'h18;
   localparam logic [7:0] NCO_FREQ    = 8'h20;
   localparam logic [7:0] NCO_RATE    = 8'h21;
+  localparam logic [7:0] FRAME       = 8'h22;
   localparam logic [7:0] CORR_COUNT0 = 8'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'hC0A5_0002;
+  localparam logic [31:0] ID_VALUE = 32'hC0A5_0003;
   localparam logic [31:0] IDCODE   = 32'h1C0A_5001;
 
   localparam logic [31:0] ST_ALIGN_ERR = 32'h0000_0020;
@@ -207,6 +208,8 @@
   longint      ramp_origin = -1;
   logic [1:0]  ramp_codes[128];
   int          dither_shift = 9;          // noise on the ramp beam, at least noise_shift
+  bit          data_on = 1'b0;            // QPSK data on the ramp between preambles
+  logic [31:0] data_state = 32'h6A09_E667;
   real         subarray_turns[4] = '{0.0, 0.29, 0.61, 0.83};
 
   function automatic int clip_round(input real v);
@@ -214,11 +217,11 @@
     return r > 2047 ? 2047 : r < -2048 ? -2048 : r;
   endfunction
 
-  function automatic logic [95:0] ramp_word(input int symbol, input longint at, input logic [95:0] noise);
+  function automatic logic [95:0] ramp_word(input logic [1:0] code, input longint at, input logic [95:0] noise);
     logic [95:0] w;
     real         c = real'(at - ramp_origin);
     real         turns = ramp_freq * c + 0.5 * ramp_rate * c * c;
-    turns = turns - $floor(turns) + 0.25 * real'(ramp_codes[symbol]);
+    turns = turns - $floor(turns) + 0.25 * real'(code);
     for (int k = 0; k < 4; k++) begin
       real angle = 2.0 * 3.14159265358979 * (turns + subarray_turns[k]);
       real i = ramp_amplitude * $cos(angle) + real'($signed(noise[24*k+12 +: 12]) >>> (dither_shift - noise_shift));
@@ -283,10 +286,15 @@
       if (overlay_on && noise_beam == overlay_beam && n >= overlay_first
           && (n - overlay_offset) % overlay_period < 128 && n >= overlay_offset) begin
         if (ramp_on && n == overlay_offset) ramp_origin = longint'(cycle);
-        s[95:0] = ramp_on ? ramp_word((n - overlay_offset) % overlay_period, longint'(cycle), s[95:0])
+        s[95:0] = ramp_on ? ramp_word(ramp_codes[(n - overlay_offset) % overlay_period], longint'(cycle), s[95:0])
                           : preamble[(n - overlay_offset) % overlay_period];
         if ((n - overlay_offset) % overlay_period == 127) overlay_count <= overlay_count + 1;
       end
+      else if (overlay_on && ramp_on && data_on && noise_beam == overlay_beam && n >= overlay_first
+               && n >= overlay_offset) begin
+        data_state = xorshift(data_state);
+        s[95:0] = ramp_word(data_state[1:0], longint'(cycle), s[95:0]);
+      end
       if (history_on && noise_beam == overlay_beam) beam_history[n] = s[95:0];
       beam_count[noise_beam] <= n + 1;
       noise_beam <= noise_beam + 2'd1;
@@ -703,10 +711,12 @@
   localparam int OP_MBIST   = 10;
   localparam int OP_IDLE    = 11;
   localparam int OP_RESTART = 12;
+  localparam int OP_FILL    = 13;
 
   localparam int DRAIN_CYCLES = 256;
 
   int gate = 0;
+  int filled = 0;                           // samples repeated by fill actions
 
   task automatic push_samples();
     for (int i = 0; i < n_samples; i++) begin
@@ -748,7 +758,7 @@
       logic [31:0]  a2 = a[31:0];
       string        where = $sformatf("%s action %0d at sample %0d", what, j, at);
       gate = drain ? at : next_gate(j + 1);
-      while (presented < at) @(posedge clk);
+      while (presented - filled < at) @(posedge clk);
       if (drain) begin
         wait_queue_empty();
         if (op != OP_RESET) wait_cycles(DRAIN_CYCLES);
@@ -791,6 +801,15 @@
           while (sample_queue.size() < 2) @(posedge clk);
           restart_write(a0[7:0], a2);
         end
+        OP_FILL: begin
+          for (int i = 0; i < int'(a2); i++) begin
+            while (sample_queue.size() >= 4) @(posedge clk);
+            sample_queue.push_back(case_samples[int'(a0) + i % int'(a1) + 1]);
+          end
+          wait_queue_empty();
+          wait_cycles(DRAIN_CYCLES);
+          filled += int'(a2);
+        end
         default:    fail($sformatf("%s: unknown operation %0d", where, op));
       endcase
       if (drain) gate = next_gate(j + 1);
@@ -803,6 +822,7 @@
     bsel_base = bsel_log.size();
     load_case(name);
     presented = 0;
+    filled = 0;
     gate = next_gate(0);
     fork
       push_samples();
@@ -847,7 +867,7 @@
 
   // REGISTER DEFAULTS AND FIELDS
   task automatic test_registers();
-    logic [7:0] unlisted[6] = '{8'h22, 8'h23, 8'h28, 8'h3F, 8'h80, 8'hFF};
+    logic [7:0] unlisted[6] = '{8'h23, 8'h28, 8'h2F, 8'h3F, 8'h80, 8'hFF};
 
     reg_check(ID, ID_VALUE, "ID");
     reg_check(CTRL, 32'h0, "CTRL reset");
@@ -864,6 +884,7 @@
     for (int i = 0; i < 8; i++) reg_check(PRE0 + i, 32'h0, "PRE reset");
     reg_check(NCO_FREQ, 32'h0, "NCO_FREQ reset");
     reg_check(NCO_RATE, 32'h0, "NCO_RATE reset");
+    reg_check(FRAME, 32'h0, "FRAME reset");
     for (int b = 0; b < 4; b++) reg_check(CORR_COUNT0 + b, 32'h0, "CORR_COUNT reset");
     foreach (unlisted[i]) reg_check(unlisted[i], 32'h0, "unlisted address");
 
@@ -895,6 +916,10 @@
     reg_write(NCO_RATE, 32'h0);
     reg_write(NCO_FREQ, 32'h0);
     reg_check(NCO_FREQ, 32'h0, "NCO_FREQ reload");
+    reg_write(FRAME, 32'hFFFF_FFFF);
+    reg_check(FRAME, 32'h000F_FFFF, "FRAME fields");
+    reg_write(FRAME, 32'h0003_0400);
+    reg_check(FRAME, 32'h0003_0400, "FRAME word");
 
     // lag limits
     reg_write(LAG, 32'd64);
@@ -907,6 +932,16 @@
     reg_check(LAG, 32'd1, "LAG write of 65 ignored");
     reg_write(LAG, 32'd127);
     reg_check(LAG, 32'd1, "LAG write of 127 ignored");
+    reg_write(LAG, 32'hFFFF_FFC0);
+    reg_check(LAG, 32'hC0, "LAG 64 with FRAMED");
+    reg_write(LAG, 32'h41);
+    reg_check(LAG, 32'hC0, "LAG write of 65 keeps FRAMED");
+    reg_write(LAG, 32'h80);
+    reg_check(LAG, 32'hC0, "LAG write of 0 with bit 7 ignored");
+    reg_write(LAG, 32'h1);
+    reg_check(LAG, 32'h1, "LAG write clears FRAMED");
+    reg_write(LAG, 32'hC1);
+    reg_check(LAG, 32'h1, "LAG write of 65 with bit 7 ignored");
 
     // read-only and unlisted addresses
     reg_write(ID, 32'h0);
@@ -924,6 +959,46 @@
       reg_check(unlisted[i], 32'h0, "unlisted address after a write");
     end
 
+    // reads with the last write's data left on rp_wdata
+    begin
+      logic [7:0]  held[26];
+      logic [31:0] written[26];
+      logic [31:0] expected[26];
+      logic [31:0] d;
+      bit          ok;
+
+      held[0] = CTRL;        written[0] = 32'h0000_0002;
+      held[1] = LAG;         written[1] = 32'h0000_00A0;
+      held[2] = SHIFT;       written[2] = 32'h0000_0013;
+      held[3] = THRESHOLD;   written[3] = 32'h0000_0033;
+      held[4] = ALPHA;       written[4] = 32'h0000_0009;
+      held[5] = CAP_DELAY;   written[5] = 32'h0000_0321;
+      held[6] = LOOP_GAIN;   written[6] = 32'h0000_0A05;
+      held[7] = REPORT_DIV;  written[7] = 32'h0000_0024;
+      for (int i = 0; i < 8; i++) begin
+        held[8 + i] = COEFF0 + i;
+        written[8 + i] = 32'h1F35_6A40 + 32'h0101_0101 * i;
+        held[16 + i] = PRE0 + i;
+        written[16 + i] = 32'hC2E4_0618 - 32'h0203_0405 * i;
+      end
+      held[24] = NCO_FREQ;   written[24] = 32'h0000_4D2B;
+      held[25] = FRAME;      written[25] = 32'h0005_0311;
+      foreach (held[i]) reg_read(held[i], expected[i]);
+      foreach (held[i]) begin
+        reg_write(held[i], written[i]);
+        expected[i] = written[i];
+        foreach (held[j]) begin
+          u_rp.transfer(1'b0, held[j], written[i], d, ok);
+          if (!ok) fail($sformatf("read 0x%02h with 0x%08h on rp_wdata not completed", held[j], written[i]));
+          else if (d !== expected[j])
+            fail($sformatf("register 0x%02h reads 0x%08h after reads with 0x%08h on rp_wdata, expected 0x%08h",
+                           held[j], d, written[i], expected[j]));
+        end
+      end
+    end
+    reg_write(NCO_FREQ, 32'h0);
+    reg_write(CTRL, 32'h0);
+
     // restore
     reg_write(LAG, 32'd16);
     reg_write(SHIFT, 32'd8);
@@ -932,6 +1007,7 @@
     reg_write(CAP_DELAY, 32'h1000);
     reg_write(LOOP_GAIN, 32'h0108);
     reg_write(REPORT_DIV, 32'd16);
+    reg_write(FRAME, 32'h0);
     for (int i = 0; i < 8; i++) reg_write(COEFF0 + i, 32'h0);
     for (int i = 0; i < 8; i++) reg_write(PRE0 + i, 32'h0);
   endtask
@@ -1292,6 +1368,11 @@
     run_case("loop");
     check_clean("loop");
 
+    // exact rate steps at KR 6, from reset
+    pulse_rst_n(20);
+    run_case("loop_rate");
+    check_clean("loop_rate");
+
     // the loop leaves the oscillator running, and the capture case starts from reset
     pulse_rst_n(20);
     run_case("capture");
@@ -1619,11 +1700,12 @@
   endtask
 
   // DOPPLER RATE TRACKING
-  // The preamble repeats back to back on one beam with a carrier of 20 kHz - 718 Hz/s x t, the Doppler
-  // at the closest approach of a pass. After the loop is loaded from the refinement it settles, and
-  // the LOOP records of the window that follows must hold the ramp: their mean rate within the
-  // tolerance, and every freq within 2 LSB of the Doppler at the record's time.
-  task automatic test_doppler();
+  // The preamble repeats on one beam with a carrier of 20 kHz - 718 Hz/s x t, the Doppler at the
+  // closest approach of a pass, back to back (doppler) or framed with QPSK data between
+  // (framed_tracking). After the loop is loaded from the refinement it settles, and the LOOP records
+  // of the window that follows must hold the ramp: their mean rate within the tolerance, and every
+  // freq within 2 LSB of the Doppler at the record's time.
+  task automatic track_ramp(input string name);
     localparam real CLK_HZ = 140.0e6;
     localparam int  MIN_RECORDS = 70;
     real             freq_lsb_hz = CLK_HZ / 16777216.0;
@@ -1649,16 +1731,16 @@
     int              loop_records = 0;
     int              last_loop = -1;
     bit              stamping = 1'b1;
+    longint          search_cycles;
+    real             needed_us;
 
-    if (watchdog_us < 20000.0) watchdog_us = 20000.0;
-
-    // settings, with LOOP_GAIN left at reset
-    load_case("doppler");
-    write_setup("doppler");
+    // settings
+    load_case(name);
+    write_setup(name);
     for (int i = 0; i < 8; i++) reg_read(PRE0 + i, pre_words[i]);
     for (int n = 0; n < 128; n++) ramp_codes[n] = pre_words[n / 16][2*(n % 16) +: 2];
     reg_read(LOOP_GAIN, d);
-    $display("doppler: LOOP_GAIN 0x%04h (KF %0d, KR %0d)", d[15:0], d[4:0], d[12:8]);
+    $display("%s: LOOP_GAIN 0x%04h (KF %0d, KR %0d)", name, d[15:0], d[4:0], d[12:8]);
     noise_shift = int'(param(0));
     overlay_beam = int'(param(1));
     overlay_period = int'(param(2));
@@ -1671,6 +1753,11 @@
     ramp_lsb = real'($signed(param(9)));
     rate_tolerance = real'(param(10));
     freq_tolerance = real'(param(11));
+    data_on = int'(case_params[0]) > 12 && param(12) != 0;
+    search_cycles = 16 * 4 * longint'(overlay_period + 256);
+    needed_us = real'(2 * search_cycles + settle_cycles + window_cycles) * clk_period * 1.2e-3;
+    if (watchdog_us < 20000.0) watchdog_us = 20000.0;
+    if (watchdog_us < needed_us) watchdog_us = needed_us;
 
     // ramp
     overlay_offset = beam_count[overlay_beam];
@@ -1690,10 +1777,10 @@
     join_none
 
     // detection, capture and load
-    wait_records(first_record + 1, 16 * 128 * 12, "doppler: detection");
-    if (u_sink.records.size() > first_record) $display("doppler: %s", record_text(u_sink.records[first_record]));
+    wait_records(first_record + 1, int'(search_cycles), {name, ": detection"});
+    if (u_sink.records.size() > first_record) $display("%s: %s", name, record_text(u_sink.records[first_record]));
     reg_write(CTRL, 32'h4);
-    while (load_cycle < 0 && cycle < ramp_origin + 16 * 128 * 24) begin
+    while (load_cycle < 0 && cycle < ramp_origin + 2 * search_cycles) begin
       @(posedge clk);
       for (int i = first_record; i < u_sink.records.size(); i++)
         if (u_sink.records[i][63:60] == RECORD_REF && load_cycle < 0) begin
@@ -1702,11 +1789,11 @@
         end
     end
     if (load_cycle < 0) begin
-      fail("doppler: no REF record, the loop was never loaded");
+      fail({name, ": no REF record, the loop was never loaded"});
       stamping = 1'b0;
       return;
     end
-    $display("doppler: %s at cycle %0d of the ramp, Doppler %0.1f Hz", record_text(u_sink.records[ref_at]),
+    $display("%s: %s at cycle %0d of the ramp, Doppler %0.1f Hz", name, record_text(u_sink.records[ref_at]),
              load_cycle - ramp_origin, start_hz + ramp_hz_per_s * real'(load_cycle - ramp_origin) / CLK_HZ);
 
     // settling and window
@@ -1715,14 +1802,15 @@
     wait_cycles(2);
     stamping = 1'b0;
     reg_read(NCO_FREQ, d);
-    $display("doppler: NCO_FREQ %0d, Doppler %0.2f LSB", $signed(d[23:0]),
+    $display("%s: NCO_FREQ %0d, Doppler %0.2f LSB", name, $signed(d[23:0]),
              (start_hz + ramp_hz_per_s * real'(longint'(cycle) - ramp_origin) / CLK_HZ) / freq_lsb_hz);
     reg_read(NCO_RATE, d);
-    $display("doppler: NCO_RATE %0d (%0.1f Hz/s), ramp %0.1f LSB", $signed(d[23:0]),
+    $display("%s: NCO_RATE %0d (%0.1f Hz/s), ramp %0.1f LSB", name, $signed(d[23:0]),
              real'($signed(d[23:0])) * rate_lsb_hz, ramp_lsb);
     noise_on = 1'b0;
     overlay_on = 1'b0;
     ramp_on = 1'b0;
+    data_on = 1'b0;
     wait_queue_empty();
 
     // window of LOOP records
@@ -1743,29 +1831,43 @@
       if (miss > freq_tolerance || miss < -freq_tolerance) begin
         freq_misses++;
         if (freq_misses <= 4)
-          fail($sformatf("doppler: %s at cycle %0d after the load, Doppler %0.2f LSB, off by %0.2f LSB",
+          fail($sformatf("%s: %s at cycle %0d after the load, Doppler %0.2f LSB, off by %0.2f LSB", name,
                          record_text(r), at - load_cycle, doppler_lsb, miss));
       end
       if (miss > worst_freq || -miss > worst_freq) worst_freq = miss < 0.0 ? -miss : miss;
     end
-    $display("doppler: %0d LOOP records after the load, the last %s at cycle %0d after it", loop_records,
+    $display("%s: %0d LOOP records after the load, the last %s at cycle %0d after it", name, loop_records,
              last_loop < 0 ? "none" : record_text(u_sink.records[first_record + last_loop]),
              last_loop < 0 ? 0 : longint'(stamps[last_loop]) - load_cycle);
     if (freq_misses > 4)
-      fail($sformatf("doppler: %0d LOOP records of the window off the Doppler by more than %0.0f LSB", freq_misses,
+      fail($sformatf("%s: %0d LOOP records of the window off the Doppler by more than %0.0f LSB", name, freq_misses,
                      freq_tolerance));
     if (in_window < MIN_RECORDS)
-      fail($sformatf("doppler: %0d LOOP records in the window, expected about 73", in_window));
+      fail($sformatf("%s: %0d LOOP records in the window, expected at least %0d", name, in_window, MIN_RECORDS));
     if (in_window > 0) begin
       real mean_lsb = rate_sum / real'(in_window);
-      $display("doppler: %0d LOOP records in the window, mean rate %0.1f LSB (%0.1f Hz/s), worst freq miss %0.2f LSB",
-               in_window, mean_lsb, mean_lsb * rate_lsb_hz, worst_freq);
+      $display("%s: %0d LOOP records in the window, mean rate %0.1f LSB (%0.1f Hz/s), worst freq miss %0.2f LSB",
+               name, in_window, mean_lsb, mean_lsb * rate_lsb_hz, worst_freq);
       if (mean_lsb < ramp_lsb - rate_tolerance || mean_lsb > ramp_lsb + rate_tolerance)
-        fail($sformatf("doppler: mean rate of the window %0.1f LSB (%0.1f Hz/s), ramp %0.0f LSB +-%0.0f", mean_lsb,
+        fail($sformatf("%s: mean rate of the window %0.1f LSB (%0.1f Hz/s), ramp %0.0f LSB +-%0.0f", name, mean_lsb,
                        mean_lsb * rate_lsb_hz, ramp_lsb, rate_tolerance));
     end
-    reg_check(OVERRUN, 32'd0, "doppler: OVERRUN");
-    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, "doppler: STATUS.ALIGN_ERR");
+    reg_check(OVERRUN, 32'd0, {name, ": OVERRUN"});
+    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, {name, ": STATUS.ALIGN_ERR"});
+  endtask
+
+  // FRAMED WINDOW AND FRAME GATE
+  // The model gives every record of the case: the detections with the window in force, and a LOOP
+  // record after every update that the gate and the hold let through.
+  task automatic test_framed();
+    run_case("framed");
+    check_clean("framed");
+    pulse_rst_n(20);
+    run_case("framed_drift");
+    check_clean("framed_drift");
+    pulse_rst_n(20);
+    run_case("framed_lost");
+    check_clean("framed_lost");
   endtask
 
   // ADMISSION WITH THE CAPTURE ARMED
@@ -2130,7 +2232,15 @@
   initial begin @(tests_start); if (test_name == "tap") begin test_tap(); finish_bench(); end end
   initial begin @(tests_start); if (test_name == "shift") begin test_shift(); finish_bench(); end end
   initial begin @(tests_start); if (test_name == "overrun") begin test_overrun(); finish_bench(); end end
-  initial begin @(tests_start); if (test_name == "doppler") begin test_doppler(); finish_bench(); end end
+  initial begin @(tests_start); if (test_name == "doppler") begin track_ramp("doppler"); finish_bench(); end end
+  initial begin @(tests_start); if (test_name == "framed") begin test_framed(); finish_bench(); end end
+  initial begin
+    @(tests_start);
+    if (test_name == "framed_tracking") begin
+      track_ramp("framed_tracking");
+      finish_bench();
+    end
+  end
   initial begin @(tests_start); if (test_name == "admission") begin test_admission(); finish_bench(); end end
   initial begin
     @(tests_start);
@@ -2180,7 +2290,7 @@
 
     reset_all();
     if (!(test_name inside {"workload", "capture", "warmup", "resets", "mbist", "stream", "tap", "shift", "overrun",
-                            "doppler", "admission", "oscillator"})) begin
+                            "doppler", "admission", "oscillator", "framed", "framed_tracking"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
diff -ruN a/tests/gen_top_cases.py b/tests/gen_top_cases.py
--- a/tests/gen_top_cases.py	2026-12-21 08:07:57.690163727 +0000
+++ b/tests/gen_top_cases.py	2026-12-21 08:07:57.698589566 +0000
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import filecmp
 import math
 import os
@@ -32,6 +33,7 @@
 OP_MBIST = 10
 OP_IDLE = 11
 OP_RESTART = 12
+OP_FILL = 13
 
 DRAIN = 1
 
@@ -84,6 +86,11 @@
         self.scheduled = []
         self.events = []
         self.codes = model.preamble_codes(seed)
+        self.data = 0.0
+        self.steady = False
+        self.shadows = []
+        self.taken = []
+        self.hits = []
 
     # ACTIONS
     def action(self, op, flags=0, index=0, a0=0, a1=0, a2=0):
@@ -92,6 +99,8 @@
     def write(self, name, value, drain=True):
         self.action(OP_WRITE, DRAIN if drain else 0, a0=REG[name], a2=value)
         self.top.write(REG[name], value)
+        for shadow in self.shadows:
+            shadow.write(name, value)
 
     def read(self, name, mask=MASK32):
         self.action(OP_READ, DRAIN, a0=REG[name], a1=mask, a2=self.top.read(REG[name]))
@@ -134,20 +143,23 @@
         self.scheduled.append((beam, start, tone))
 
     def sample_words(self, beam, n):
+        tones = [tone[n - start] for pre_beam, start, tone in self.scheduled
+                 if pre_beam == beam and start <= n < start + len(tone)]
+        if not tones and self.data > 0:
+            tones = [self.data * 1j ** self.rng.randrange(4)]
         words = []
         for subarray in range(4):
             value = 0j
             if self.noise > 0:
                 value += model.noise_complex(self.rng, self.noise)
-            for pre_beam, start, tone in self.scheduled:
-                if pre_beam == beam and start <= n < start + len(tone):
-                    value += tone[n - start] * complex(math.cos(self.sub_phase[subarray]),
-                                                       math.sin(self.sub_phase[subarray]))
+            for symbol in tones:
+                value += symbol * complex(math.cos(self.sub_phase[subarray]), math.sin(self.sub_phase[subarray]))
             words.append(model.to_iq24(value))
         return words
 
-    def push(self, beam, words, early=False, next_cycle=False):
-        self.samples.append((beam, words, int(early) | int(next_cycle) << 1))
+    def push(self, beam, words, early=False, next_cycle=False, listed=True):
+        if listed:
+            self.samples.append((beam, words, int(early) | int(next_cycle) << 1))
         last_refine = self.top.last_refine
         for event in self.top.push_samples(beam, words, 3 if early else 1 if next_cycle else None):
             if event[0] == "record":
@@ -156,6 +168,16 @@
                 self.bsel.append(event[1])
             else:
                 self.events.append((len(self.samples), event))
+        if self.top.last_combined is not None and self.top.last_combined[4]:
+            self.hits.append(loop_index(self.top))
+        if self.top.loop_step is not None and self.top.loop_step[0] == self.top.cycle:
+            self.taken.append(loop_index(self.top))
+        for shadow in self.shadows:
+            shadow.push(beam, words)
+
+        # The phasor must stay (2047, 0) for the model to be exact.
+        if self.steady and (self.top.phase >> 24 or self.top.freq):
+            raise ValueError(f"{self.name}: the oscillator moves the phasor at sample {len(self.samples)}")
 
         # The specification gives no length for the refinement, so the samples wait where the
         # model ends it until the block's STATUS shows it ended too.
@@ -184,6 +206,19 @@
         self.index[beam] += 1
         self.beam = (beam + 1) & 3
 
+    def stream_beam(self, beam, count):
+        """Samples of one beam alone, back to back."""
+        for _ in range(count):
+            self.push(beam, self.sample_words(beam, self.index[beam]))
+            self.index[beam] += 1
+
+    def fill(self, first, length, count):
+        """The listed samples first..first+length-1 sent again in turn, count samples in all."""
+        self.action(OP_FILL, DRAIN, a0=first, a1=length, a2=count)
+        for number in range(count):
+            beam, words, _ = self.samples[first + number % length]
+            self.push(beam, words, listed=False)
+
     def stream_to(self, beam, n):
         """Stream until beam has had n samples."""
         while self.index[beam] < n:
@@ -264,6 +299,41 @@
                 f"{len(self.bsel)}")
 
 
+def loop_index(top):
+    """Beam and sample index of the correlation that the model's loop has just taken."""
+    beam = top.last_combined[0]
+    return beam, (top.corr_count[beam] - 1 + top.fields["LAG"] + 127) & 0xFFFF
+
+
+class Shadow:
+    """A second model fed the same samples and writes, with one register written otherwise."""
+
+    def __init__(self, case, name, change):
+        self.top = copy.deepcopy(case.top)
+        self.name = name
+        self.change = change
+        self.taken = []
+        self.records = []
+
+    def write(self, name, value):
+        if name == self.name:
+            value = self.change(value)
+        self.top.write(REG[name], value)
+
+    def push(self, beam, words):
+        for event in self.top.push_samples(beam, words):
+            if event[0] == "record":
+                self.records.append(event[1])
+        if self.top.loop_step is not None and self.top.loop_step[0] == self.top.cycle:
+            self.taken.append(loop_index(self.top))
+
+
+def check_loop(case, beam, index, taken, why):
+    """Raise unless the model's loop took, or left, the hit of beam at index."""
+    if (beam, index) not in case.hits or ((beam, index) in case.taken) != taken:
+        raise ValueError(f"{case.name}: the hit of beam {beam} at {index} is {'not ' if taken else ''}taken ({why})")
+
+
 def preamble_table(case, amplitude, offset_hz):
     """Noise-free preamble words for the bench's own traffic, one phase per subarray."""
     tone = model.tone_preamble(case.codes, amplitude, offset_hz, case.rng.uniform(0, 2 * math.pi))
@@ -500,6 +570,45 @@
     return case
 
 
+def case_loop_rate():
+    """Loop rate steps at KR = 6 from the hits of a turned preamble, compared exactly."""
+    frame = 320
+    case = TopCase("loop_rate", 100)
+    case.noise = NOISE
+    case.configure(16, 18, 0xFF, model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN,
+                   extra=(("LOOP_GAIN", 0x060B), ("REPORT_DIV", 1)))
+
+    # The peaks of the second and third preambles give the steps, as in case_loop. KR = 6 adds
+    # exactly 4e to rate at each step, of either sign, and the rate reaches freq only through the
+    # ticks, at well under one LSB over the case. Phase[31:24] must stay at 0, so that every phasor
+    # is (2047, 0), and the model's phasor reads are watched for that.
+    phasors = set()
+    current_phasor = case.top.current_phasor
+
+    def watched_phasor():
+        word = current_phasor()
+        phasors.add(word)
+        return word
+
+    case.top.current_phasor = watched_phasor
+    for start in (200, 200 + frame, 200 + 2 * frame):
+        case.schedule(2, start, 800, 68e3)
+    case.stream_to(2, 200 + 2 * frame + 128 + 140)
+    case.expect_records()
+    case.read("NCO_FREQ")
+    case.read("NCO_RATE")
+    case.read("DROP_LOOP")
+
+    rates = [0] + [model.decode_record(event)["rate"] for _, event in case.records
+                   if model.decode_record(event)["type"] == model.RECORD_LOOP]
+    steps = [after - before for before, after in zip(rates, rates[1:])]
+    if len(steps) < 2 or any(step == 0 or step % 4 for step in steps) or case.top.rate != rates[-1] & model.MASK24:
+        raise ValueError(f"{case.name}: expected rate steps of 4e, got {steps}")
+    if phasors != {model.pack_iq(2047, 0)}:
+        raise ValueError(f"{case.name}: the phasor moved")
+    return case
+
+
 def case_capture_overrun():
     """A spurious sample of the armed beam between a detection and the next preamble."""
     frame = 320
@@ -675,6 +784,304 @@
     return case
 
 
+def case_framed():
+    """Framed window and frame gate, with the loop hold by samples combined with the gate."""
+    lag = 64
+    frame = 288
+    frame_word = 2 << 16 | frame
+    offset_hz = 6e3
+    search = model.CTRL_SEARCH_EN
+    loop = model.CTRL_LOOP_EN
+    case = TopCase("framed", 97, refine_delay=700)
+    case.data = 800.0
+    open_gate = Shadow(case, "FRAME", lambda value: 0)
+    unframed = Shadow(case, "LAG", lambda value: value & ~model.LAG_FRAMED)
+    case.shadows = [open_gate, unframed]
+
+    # KF 24 and KR 18 keep the fraction below 2^16 and every error is positive, so freq stays 0,
+    # the phasor (2047, 0) and the model exact, while rate moves by e/1024 at each update.
+    case.write("LAG", model.LAG_FRAMED | lag)
+    case.write("SHIFT", 18)
+    case.write("THRESHOLD", 0xFF)
+    for index, word in enumerate(model.coeff_words_for(case.codes, lag)):
+        case.write(f"COEFF{index}", word)
+    for index, word in enumerate(model.pre_words(case.codes)):
+        case.write(f"PRE{index}", word)
+    for name, value in (("CAP_DELAY", frame - 127), ("LOOP_GAIN", 0x1218), ("REPORT_DIV", 1), ("FRAME", frame_word),
+                        ("CTRL", search | model.CTRL_CAPTURE_EN)):
+        case.write(name, value)
+    for name in ("ID", "LAG", "FRAME", "LOOP_GAIN"):
+        case.read(name)
+    case.steady = True
+
+    # Detection, capture of the next preamble, then the load. Its hold covers the preamble after it,
+    # which is in the gate and held, and the one after that is taken.
+    first = 260
+    peak = first + 127
+    case.schedule(2, first, STRONG, offset_hz)
+    case.schedule(2, first + frame, STRONG, 0.0)
+    for number in (2, 3, 4, 5, 6):
+        case.schedule(2, first + number * frame, STRONG, offset_hz)
+    case.stream_to(2, peak + frame + 10)
+    case.write("CTRL", loop, drain=False)
+    case.stream_to(2, peak + 3 * frame + 40)
+    case.expect_records()
+    load_hold = case.top.hold_end
+    check_loop(case, 2, peak + 2 * frame, False, "held after the load")
+    check_loop(case, 2, peak + 3 * frame, True, "past the hold")
+    if not peak + 2 * frame < load_hold < peak + 3 * frame:
+        raise ValueError(f"{case.name}: the load's hold ends at {load_hold}")
+
+    # A correlation peak between the frames hits and is not taken, as it would be with FRAME_LEN 0
+    planted = peak + 3 * frame + 144
+    case.schedule(2, planted - 127, STRONG, offset_hz)
+    case.stream_to(2, peak + 4 * frame + 40)
+    case.read("CORR_COUNT2")
+    case.write("FRAME", 0)
+    case.read("FRAME")
+    case.read("CORR_COUNT2")
+    case.schedule(2, planted + frame - 127, STRONG, offset_hz)
+    case.stream_to(2, peak + 5 * frame + 40)
+    check_loop(case, 2, planted, False, "outside the gate")
+    if (2, planted) not in open_gate.taken:
+        raise ValueError(f"{case.name}: the planted hit is not taken with FRAME_LEN 0 either")
+    check_loop(case, 2, planted + frame, True, "FRAME_LEN 0")
+
+    # LAG bit 7 reaches the partitions: without it the detections would differ
+    detections = [word for _, word in case.records if word >> 60 == model.RECORD_DET]
+    if detections[0] in unframed.records:
+        raise ValueError(f"{case.name}: the first detection does not depend on FRAMED")
+    case.shadows = []
+
+    # a FRAME write disarms the gate until the next detection
+    case.write("FRAME", frame_word)
+    write_at = peak + 6 * frame + 40
+    beam_peak = write_at + 30
+    for number in range(3):
+        case.schedule(1, beam_peak - 127 + number * frame, STRONG, offset_hz)
+    case.stream_to(2, write_at)
+    case.expect_records()
+    check_loop(case, 2, peak + 6 * frame, False, "gate disarmed by a FRAME write")
+
+    # A detection of beam 1 in the hold of an NCO_FREQ write restarts the hold on beam 1 and
+    # arms the gate there. Beam 1's next peak is held in the gate, the one after is taken.
+    case.write("NCO_FREQ", 0)
+    case.write("CTRL", search | loop)
+    case.stream_to(1, beam_peak + 2 * frame + 40)
+    case.expect_records()
+    check_loop(case, 1, beam_peak + frame, False, "hold restarted by the detection of beam 1")
+    check_loop(case, 1, beam_peak + 2 * frame, True, "past the restarted hold")
+
+    # A restart in the hold of an NCO_FREQ write ends the hold and disarms the gate. Counted
+    # from the restart, the next peak is not taken, and after its detection the one a frame later
+    # is taken although its index lies below the old hold's end.
+    case.write("NCO_FREQ", 0)
+    case.stream(4 * 20)
+    restart_hold = case.top.hold_end
+    case.write("SHIFT", 18)
+    base = case.index[1]
+    after = 350
+    for number in range(2):
+        case.schedule(1, base + after - 127 + number * frame, STRONG, offset_hz)
+    case.stream_to(1, base + after + frame + 60)
+    check_loop(case, 1, after, False, "gate disarmed by the restart")
+    check_loop(case, 1, after + frame, True, "hold ended by the restart")
+    if model.to_signed(after + frame - restart_hold, 16) >= 0:
+        raise ValueError(f"{case.name}: the hit after the restart would not be held by the old hold")
+
+    # A restart disarms the gate: a peak where the gate expected one is not taken.
+    expected = case.top.gate_expect
+    case.write("SHIFT", 18)
+    base_again = case.index[1]
+    for number in range(2):
+        case.schedule(1, base_again + expected - 127 + number * frame, STRONG, offset_hz)
+    case.stream_to(1, base_again + expected + frame + 40)
+    case.expect_records()
+    check_loop(case, 1, expected, False, "where the gate expected a peak before the restart")
+    check_loop(case, 1, expected + frame, True, "gate armed again by the detection")
+
+    # The hold of an NCO_FREQ write lapses 16,384 samples past its end. With the loop off, a frame
+    # of beam 1 alone repeats until the index lies 32,768 past the end, where the 16-bit compare
+    # would hold it again, and the next peak is taken.
+    case.write("NCO_RATE", 0)
+    case.write("NCO_FREQ", 0)
+    case.write("CTRL", 0)
+    lapse_hold = case.top.hold_end
+    count = case.top.sample_count[1]
+    next_peak = (case.top.gate_expect - count) & 0xFFFF
+    if not 127 <= next_peak < frame:
+        raise ValueError(f"{case.name}: the gate expects the next peak {next_peak} samples ahead")
+    block_start = len(case.samples)
+    case.schedule(1, case.index[1] + next_peak - 127, STRONG, offset_hz)
+    case.stream_beam(1, frame)
+    repeats = -(-(0x8000 - (next_peak + count + frame - lapse_hold)) // frame)
+    case.fill(block_start, frame, repeats * frame)
+    case.write("CTRL", loop)
+    case.fill(block_start, frame, frame)
+    case.expect_records(drain=True)
+    final = case.taken[-1]
+    if final[1] != count + next_peak + (repeats + 1) * frame or model.to_signed(final[1] - lapse_hold, 16) >= 0:
+        raise ValueError(f"{case.name}: the hit after the lapse is {final}")
+    for name in ("NCO_FREQ", "NCO_RATE", "DROP_LOOP", "OVERRUN", "STATUS", "FRAME", "LAG", "ID"):
+        case.read(name)
+    case.steady = False
+    return case
+
+
+def framed_setup(case, frame_word, ctrl):
+    """Framed traffic at L = 64 with the loop gains of the framed case, which hold freq at 0."""
+    lag = 64
+    case.data = 800.0
+    case.write("LAG", model.LAG_FRAMED | lag)
+    case.write("SHIFT", 18)
+    case.write("THRESHOLD", 0xFF)
+    for index, word in enumerate(model.coeff_words_for(case.codes, lag)):
+        case.write(f"COEFF{index}", word)
+    for index, word in enumerate(model.pre_words(case.codes)):
+        case.write(f"PRE{index}", word)
+    for name, value in (("LOOP_GAIN", 0x1218), ("REPORT_DIV", 1), ("FRAME", frame_word), ("CTRL", ctrl)):
+        case.write(name, value)
+    case.steady = True
+
+
+def stream_peaks(case, beam, peaks, past, offset_hz=6e3):
+    """Preambles of one beam peaking at the given indices, that beam's samples alone up to past the last."""
+    for peak in peaks:
+        case.schedule(beam, peak - 127, STRONG, offset_hz)
+    case.stream_beam(beam, peaks[-1] + past - case.index[beam])
+
+
+def detect(case, beam, peak):
+    """The DET record of a preamble peaking at peak, then LOOP_EN alone."""
+    stream_peaks(case, beam, [peak], 600)
+    case.expect_records()
+    det = [model.decode_record(word) for _, word in case.records][-1]
+    if det["type"] != model.RECORD_DET or det["n_peak"] != peak & 0xFFFF:
+        raise ValueError(f"{case.name}: the detection at {peak} gives {det}")
+    case.write("CTRL", model.CTRL_LOOP_EN)
+
+
+def case_framed_drift():
+    """Frame gate following frames of 1,023 and 1,025 samples, moving on over missing preambles, and
+    crossing the 2^16 index wrap at FRAME_LEN 1,000."""
+    beam = 2
+    frame = 1024
+    case = TopCase("framed_drift", 61)
+    framed_setup(case, 2 << 16 | frame, model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN)
+
+    # detection arms the gate, which then follows the drift
+    first = 387
+    detect(case, beam, first)
+    check_loop(case, beam, first, False, "gate disarmed until the detection")
+    peaks = [first]
+    for length in (1023, 1023, 1023, 1025, 1025, 1025):
+        peaks.append(peaks[-1] + length)
+    stream_peaks(case, beam, peaks[1:], 40)
+    for peak in peaks[1:]:
+        check_loop(case, beam, peak, True, "drift within the gate")
+
+    # two missing preambles, then one on the third frame
+    resumed = peaks[-1] + 3 * frame
+    stream_peaks(case, beam, [resumed], 40)
+    check_loop(case, beam, resumed, True, "after two empty gates")
+    case.expect_records()
+
+    # FRAME_LEN 1,000 from a new detection, then empty gates up to the wrap
+    frame = 1000
+    case.write("FRAME", 2 << 16 | frame)
+    case.write("CTRL", model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN)
+    second = resumed + 1500
+    detect(case, beam, second)
+    expected = second + frame
+    while expected + 3 * frame < 0x10000:
+        expected += frame
+    block_start = len(case.samples)
+    case.stream_beam(beam, frame)
+    case.fill(block_start, frame, expected - 200 - case.index[beam])
+    case.index[beam] = expected - 200
+    if case.top.gate_expect != expected:
+        raise ValueError(f"{case.name}: the gate expects {case.top.gate_expect}, not {expected}")
+
+    # taken before the wrap, two empty gates across it, then taken after it
+    last = expected + 3 * frame - 1
+    if not last > 0x10000 > expected + frame:
+        raise ValueError(f"{case.name}: the empty gates do not cross the wrap ({expected}, {last})")
+    stream_peaks(case, beam, [expected, last, last + 1001], 40)
+    check_loop(case, beam, expected, True, "before the wrap")
+    check_loop(case, beam, last & 0xFFFF, True, "after two empty gates across the wrap")
+    check_loop(case, beam, (last + 1001) & 0xFFFF, True, "following a drift after the wrap")
+    case.expect_records(drain=True)
+    for name in ("NCO_FREQ", "NCO_RATE", "DROP_LOOP", "FRAME", "CORR_COUNT2"):
+        case.read(name)
+    case.steady = False
+    return case
+
+
+def case_framed_lost():
+    """A preamble that drifts out of the gate for good, and the recovery by a FRAME write and a new detection."""
+    beam = 2
+    frame = 1024
+    frame_word = 2 << 16 | frame
+    case = TopCase("framed_lost", 67)
+    framed_setup(case, frame_word, model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN)
+
+    first = 387
+    detect(case, beam, first)
+    kept = first + frame
+    stream_peaks(case, beam, [kept], 40)
+    check_loop(case, beam, kept, True, "in the gate")
+
+    # The timing slips three samples, then keeps the frame, so every later peak lies past the gate.
+    lost = [kept + frame + 3, kept + 2 * frame + 3, kept + 3 * frame + 3]
+    stream_peaks(case, beam, lost, 40)
+    for peak in lost:
+        check_loop(case, beam, peak, False, "past the gate")
+    case.expect_records()
+    case.read("FRAME")
+
+    # recovery: FRAME disarms the gate and SEARCH_EN finds the preamble again
+    case.write("FRAME", frame_word)
+    case.write("CTRL", model.CTRL_SEARCH_EN | model.CTRL_LOOP_EN)
+    found = lost[-1] + frame
+    detect(case, beam, found)
+    check_loop(case, beam, found, False, "gate armed only by its detection")
+    resumed = [found + frame, found + 2 * frame]
+    stream_peaks(case, beam, resumed, 40)
+    for peak in resumed:
+        check_loop(case, beam, peak, True, "gate armed again")
+    case.expect_records(drain=True)
+    for name in ("NCO_FREQ", "NCO_RATE", "FRAME", "CTRL"):
+        case.read(name)
+    case.steady = False
+    return case
+
+
+def case_framed_tracking():
+    """Bench-made traffic for the framed tracking requirement: the Doppler ramp on framed traffic."""
+    lag = 64
+    frame = 1024
+    case = TopCase("framed_tracking", 83)
+    case.write("LAG", model.LAG_FRAMED | lag)
+    case.write("SHIFT", 18)
+    case.write("THRESHOLD", 0xFF)
+    for index, word in enumerate(model.coeff_words_for(case.codes, lag)):
+        case.write(f"COEFF{index}", word)
+    for index, word in enumerate(model.pre_words(case.codes)):
+        case.write(f"PRE{index}", word)
+    case.write("CAP_DELAY", frame - 127)
+    case.write("LOOP_GAIN", 0x0005)
+    case.write("REPORT_DIV", 1)
+    case.write("FRAME", 2 << 16 | frame)
+    case.write("CTRL", model.CTRL_SEARCH_EN | model.CTRL_CAPTURE_EN | model.CTRL_LOOP_EN)
+    case.preamble_words = preamble_table(case, 800, 0.0)
+
+    # as for doppler, then 1 for QPSK data between the preambles
+    ramp = -718.0
+    case.params = [1, 2, frame, 800, 9, 20000, int(ramp), 1300000, 4200000, model.hz_per_s_to_rate(ramp),
+                   model.hz_per_s_to_rate(150.0), 2, 1]
+    return case
+
+
 def case_mbist_abort():
     """A memory test in the capture and in the refinement gives no REF and no loop load."""
     frame = 400
@@ -776,6 +1183,7 @@
     "shift": case_shift,
     "stream": case_stream,
     "loop": case_loop,
+    "loop_rate": case_loop_rate,
     "capture_overrun": case_capture_overrun,
     "mbist_abort": case_mbist_abort,
     "workload": case_workload,
@@ -785,6 +1193,10 @@
     "restart_pair": case_restart_pair,
     "window_overrun": case_window_overrun,
     "loop_hold": case_loop_hold,
+    "framed": case_framed,
+    "framed_drift": case_framed_drift,
+    "framed_lost": case_framed_lost,
+    "framed_tracking": case_framed_tracking,
 }
 
 README = """\
@@ -821,6 +1233,8 @@
 idle       11    wait a2 cycles
 restart    12    register a0 = a2, raised so that its restart meets the sample after the
                  one at the action's index (the bench measures the offset first)
+fill       13    send a2 samples again from the lines a0 to a0 + a1 - 1 in turn, which
+                 the next actions do not count
 =========  ====  =================================================================
 
 Record line: mask, then the expected record. Fields: 0 type, 1 beam, 2 P, 3 n_peak, 4 f_est,
