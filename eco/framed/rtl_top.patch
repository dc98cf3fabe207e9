--- a/rtl/reg_file.sv	2026-12-20 23:36:59.196342921 +0000
+++ b/rtl/reg_file.sv	2026-12-20 23:50:46.361997376 +0000
@@ -23,6 +23,9 @@
     output logic [4:0]       kf,
     output logic [4:0]       kr,
     output logic [7:0]       report_div,
+    output logic [15:0]      frame_len,
+    output logic [3:0]       frame_gate,
+    output logic             frame_write,
     output logic [255:0]     pre,
     output logic             freq_write,
     output logic             rate_write,
@@ -45,13 +48,14 @@
     input  logic [3:0][31:0] corr_count
 );
 
-    localparam logic [31:0] ID_VALUE = 32'hC0A5_0002;
+    localparam logic [31:0] ID_VALUE = 32'hC0A5_0003;
 
     // ACCESS
     // A write that restarts the partitions waits one cycle when a sample is
     // about to reach them, so that a restart never meets a sample. It waits
     // no longer, so a front end that breaks its spacing cannot stall the port.
     logic [4:0]   shift;
+    logic         framed;
     logic [255:0] coeff;
     logic         lag_valid;
     logic         forwarded;
@@ -84,7 +88,7 @@
             if (write && forwarded) begin
                 if (access_addr == 8'h02) begin
                     cfg_addr <= 4'd0;
-                    cfg_wdata <= {25'd0, access_wdata[6:0]};
+                    cfg_wdata <= {24'd0, access_wdata[7:0]};
                 end else if (access_addr == 8'h03) begin
                     cfg_addr <= 4'd1;
                     cfg_wdata <= {27'd0, access_wdata[4:0]};
@@ -103,6 +107,7 @@
             capture_enable <= 1'b0;
             loop_enable <= 1'b0;
             lag <= 7'd16;
+            framed <= 1'b0;
             shift <= 5'd8;
             threshold <= 8'h40;
             alpha <= 4'd6;
@@ -119,6 +124,7 @@
                 8'h02: begin
                     if (lag_valid) begin
                         lag <= access_wdata[6:0];
+                        framed <= access_wdata[7];
                     end
                 end
                 8'h03: shift <= access_wdata[4:0];
@@ -185,6 +191,28 @@
     assign rate_write = write && (access_addr == 8'h21);
     assign nco_value = access_wdata[23:0];
 
+    // FRAME GATE SETTINGS
+    logic frame_clk;
+
+    assign frame_write = write && (access_addr == 8'h22);
+
+    clock_gate u_frame_gate (
+        .clk         (clk),
+        .enable      (frame_write),
+        .test_enable (test_enable),
+        .gated_clk   (frame_clk)
+    );
+
+    always_ff @(posedge frame_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_len <= 16'd0;
+            frame_gate <= 4'd0;
+        end else begin
+            frame_len <= access_wdata[15:0];
+            frame_gate <= access_wdata[19:16];
+        end
+    end
+
     // ERROR COUNTERS
     logic        clear;
     logic        align_sticky;
@@ -241,7 +269,7 @@
         case (access_addr)
             8'h00: access_rdata = ID_VALUE;
             8'h01: access_rdata = {29'd0, loop_enable, capture_enable, search_enable};
-            8'h02: access_rdata = {25'd0, lag};
+            8'h02: access_rdata = {24'd0, framed, lag};
             8'h03: access_rdata = {27'd0, shift};
             8'h04: access_rdata = {24'd0, threshold};
             8'h05: access_rdata = {28'd0, alpha};
@@ -257,6 +285,7 @@
             8'h0E: access_rdata = overrun_count;
             8'h20: access_rdata = {8'd0, nco_freq};
             8'h21: access_rdata = {8'd0, nco_rate};
+            8'h22: access_rdata = {12'd0, frame_gate, frame_len};
             8'h24: access_rdata = corr_count[0];
             8'h25: access_rdata = corr_count[1];
             8'h26: access_rdata = corr_count[2];
--- a/rtl/track_loop.sv	2026-12-20 23:36:59.196947788 +0000
+++ b/rtl/track_loop.sv	2026-12-21 00:05:06.126493998 +0000
@@ -2,7 +2,9 @@
 module track_loop (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             test_enable,
     input  logic             loop_enable,
+    input  logic             corr_seen,         // a correlation of hit_beam, hit or not
     input  logic             hit_valid,
     input  logic [1:0]       hit_beam,
     input  logic [15:0]      hit_index,         // n of the hit's correlation
@@ -11,6 +13,7 @@
     input  logic [1:0]       selected_beam,
     input  logic             select_valid,      // a detection selects select_beam
     input  logic [1:0]       select_beam,
+    input  logic [15:0]      det_index,         // n_peak of the detection
     input  logic [3:0][15:0] sample_count,      // the capture's accepted samples per beam
     input  logic [6:0]       lag,
     input  logic             hold_start,        // NCO_FREQ write or refinement load
@@ -18,6 +21,9 @@
     input  logic [4:0]       kf,
     input  logic [4:0]       kr,
     input  logic [7:0]       report_div,
+    input  logic [15:0]      frame_len,
+    input  logic [3:0]       frame_gate,
+    input  logic             frame_write,
     input  logic             tick_ahead,
     output logic             step_valid,
     output logic [47:0]      freq_step,
@@ -33,13 +39,27 @@
     logic [15:0] hold_end;
     logic [1:0]  hold_beam;
     logic        beam_change;
+    // verilator lint_off UNUSEDSIGNAL
     logic [15:0] hit_margin;
     logic [15:0] count_margin;
+    // verilator lint_on UNUSEDSIGNAL
     logic        held;
     logic        lapsed;
 
+    // selected_beam takes the detection's beam on the edge that raises
+    // select_valid, so a change of beam is judged against the beam before it.
+    logic [1:0] previous_beam;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            previous_beam <= 2'd0;
+        end else begin
+            previous_beam <= selected_beam;
+        end
+    end
+
     assign hold_beam = select_valid ? select_beam : selected_beam;
-    assign beam_change = select_valid && (select_beam != selected_beam);
+    assign beam_change = select_valid && (select_beam != previous_beam);
     assign hit_margin = hit_index - hold_end;
     assign count_margin = sample_count[selected_beam] - hold_end;
     assign held = hold_active && hit_margin[15];
@@ -59,13 +79,72 @@
         end
     end
 
+    // FRAME GATE
+    // The distance from the expected peak is read as signed, so frame_len must
+    // stay below 2^15 - frame_gate for the gate to stay in step.
+    logic               gate_armed;
+    logic [15:0]        gate_expect;
+    logic signed [15:0] gate_offset;
+    logic signed [15:0] gate_width;
+    logic               in_gate;
+    logic               gate_passed;
+
+    assign gate_offset = signed'(hit_index - gate_expect);
+    assign gate_width = signed'(16'(frame_gate));
+    assign in_gate = (gate_offset >= -gate_width) && (gate_offset <= gate_width);
+    assign gate_passed = gate_offset > gate_width;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            gate_armed <= 1'b0;
+        end else if (restart || frame_write) begin
+            gate_armed <= 1'b0;
+        end else if (select_valid) begin
+            gate_armed <= 1'b1;
+        end
+    end
+
+    logic        gate_follow;
+    logic        expect_load;
+    logic [15:0] expect_next;
+    logic        expect_clk;
+
+    assign gate_follow = gate_armed && corr_seen && (hit_beam == selected_beam) && ((hit_valid && in_gate) || gate_passed);
+    assign expect_load = !(restart || frame_write) && (select_valid || gate_follow);
+
+    always_comb begin
+        if (select_valid) begin
+            expect_next = det_index + frame_len;
+        end else if (hit_valid && in_gate) begin
+            expect_next = hit_index + frame_len;
+        end else begin
+            expect_next = gate_expect + frame_len;
+        end
+    end
+
+    clock_gate u_expect_gate (
+        .clk         (clk),
+        .enable      (expect_load),
+        .test_enable (test_enable),
+        .gated_clk   (expect_clk)
+    );
+
+    always_ff @(posedge expect_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            gate_expect <= 16'd0;
+        end else begin
+            gate_expect <= expect_next;
+        end
+    end
+
     // PHASE ERROR
     logic               take;
     logic signed [18:0] folded;
     logic signed [18:0] quarter;
     logic signed [15:0] error;
 
-    assign take = loop_enable && hit_valid && (hit_beam == selected_beam) && !held;
+    assign take = loop_enable && hit_valid && (hit_beam == selected_beam) && !held
+                  && (frame_len == 16'd0 || (gate_armed && in_gate));
     assign folded = hit_i_negative ? -19'(signed'(hit_q)) : 19'(signed'(hit_q));
     assign quarter = folded >>> 2;
 
--- a/rtl/combiner.sv	2026-12-20 23:36:59.193669347 +0000
+++ b/rtl/combiner.sv	2026-12-20 23:38:14.827222877 +0000
@@ -19,6 +19,7 @@
     output logic [3:0]       clip_pulses,
     output logic [3:0]       overrun_pulses,
     output logic             hit_valid,
+    output logic             corr_seen,         // a correlation of hit_beam at hit_index, hit or not
     output logic [1:0]       hit_beam,
     output logic [15:0]      hit_index,
     output logic             hit_i_negative,
@@ -314,6 +315,7 @@
         end
     end
 
+    assign corr_seen = found_valid;
     assign hit_valid = found_valid && found_hit;
     assign hit_beam = found_beam;
     assign hit_index = found_index;
--- a/rtl/compass_acq.sv	2026-12-20 23:36:59.193733830 +0000
+++ b/rtl/compass_acq.sv	2026-12-20 23:50:46.370496913 +0000
@@ -258,6 +258,9 @@
     logic             capture_enable;
     logic             loop_enable;
     logic [6:0]       lag;
+    logic [15:0]      frame_len;
+    logic [3:0]       frame_gate;
+    logic             frame_write;
     logic [7:0]       threshold;
     logic [3:0]       alpha;
     logic [15:0]      cap_delay;
@@ -326,6 +329,9 @@
         .kf             (kf),
         .kr             (kr),
         .report_div     (report_div),
+        .frame_len      (frame_len),
+        .frame_gate     (frame_gate),
+        .frame_write    (frame_write),
         .pre            (pre),
         .freq_write     (freq_write),
         .rate_write     (rate_write),
@@ -349,6 +355,7 @@
     );
 
     // DETECTION
+    logic        corr_seen;
     logic        hit_valid;
     logic [1:0]  hit_beam;
     logic [15:0] hit_index;
@@ -377,6 +384,7 @@
         .align_error    (align_error),
         .clip_pulses    (clip_pulses),
         .overrun_pulses (overrun_pulses),
+        .corr_seen      (corr_seen),
         .hit_valid      (hit_valid),
         .hit_beam       (hit_beam),
         .hit_index      (hit_index),
@@ -506,7 +514,9 @@
     track_loop u_track_loop (
         .clk            (clk),
         .rst_n          (reset_n),
+        .test_enable    (tp_scan_en),
         .loop_enable    (loop_enable),
+        .corr_seen      (corr_seen),
         .hit_valid      (hit_valid),
         .hit_beam       (hit_beam),
         .hit_index      (hit_index),
@@ -515,6 +525,7 @@
         .selected_beam  (selected_beam),
         .select_valid   (det_accept),
         .select_beam    (det_beam),
+        .det_index      (det_index),
         .sample_count   (sample_count),
         .lag            (lag),
         .hold_start     (freq_write || loop_load),
@@ -522,6 +533,9 @@
         .kf             (kf),
         .kr             (kr),
         .report_div     (report_div),
+        .frame_len      (frame_len),
+        .frame_gate     (frame_gate),
+        .frame_write    (frame_write),
         .tick_ahead     (tick_ahead),
         .step_valid     (step_valid),
         .freq_step      (freq_step),
