diff -ru a/rtl/derotator.sv b/rtl/derotator.sv
--- a/rtl/derotator.sv
+++ b/rtl/derotator.sv
@@ -3,99 +3,89 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        test_enable,
-    input  logic        in_valid,       // a sample is in the input register
+    input  logic        in_valid,       // an accepted sample is in the input register
     input  logic [23:0] sample,         // I [23:12], Q [11:0]
     input  logic [23:0] phasor,         // I [23:12], Q [11:0]
-    output logic [31:0] derotated       // I [31:16], Q [15:0]
+    output logic [31:0] derotated       // I [31:16], Q [15:0], from two cycles after in_valid
 );
 
-    // OPERANDS
-    logic signed [11:0] sample_i;
-    logic signed [11:0] sample_q;
-    logic signed [5:0]  phasor_i_high;
-    logic signed [6:0]  phasor_i_low;
-    logic signed [5:0]  phasor_q_high;
-    logic signed [6:0]  phasor_q_low;
-
-    assign sample_i = sample[23:12];
-    assign sample_q = sample[11:0];
-    assign phasor_i_high = phasor[23:18];
-    assign phasor_i_low = {1'b0, phasor[17:12]};
-    assign phasor_q_high = phasor[11:6];
-    assign phasor_q_low = {1'b0, phasor[5:0]};
-
-    // STAGE CLOCKS
-    // A stage is clocked only at the edge that ends a cycle in which its input
-    // holds a sample (valid in the input register, accepted or not), so the
-    // lag line reads the same derotated word as from free-running stages.
-    logic [3:2] valid;
-    logic       multiply_clk;
-    logic       sum_clk;
-    logic       round_clk;
+    // TWO STEPS OF ONE MULTIPLIER
+    // The phasor is split into a signed high and an unsigned low six-bit half.
+    // In the cycle of in_valid the shared multiplier takes the sample and the
+    // high halves from the input register, and the operands of the second step
+    // are kept, since the input register may take a dropped sample in the
+    // next cycle. In that next cycle it takes the kept sample and the low
+    // halves, and the word is rounded as it is summed. Only accepted samples
+    // are taken, at least two cycles apart; a closer one comes only after a
+    // restart, whose flush leaves the earlier sample unused.
+    logic               second;
+    logic               step_clk;
+    logic               round_clk;
+    logic signed [11:0] kept_i;
+    logic signed [11:0] kept_q;
+    logic        [5:0]  kept_phasor_i;
+    logic        [5:0]  kept_phasor_q;
+    logic signed [18:0] high_i;
+    logic signed [18:0] high_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            valid <= '0;
+            second <= 1'b0;
         end else begin
-            valid[2] <= in_valid;
-            valid[3] <= valid[2];
+            second <= in_valid;
         end
     end
 
-    clock_gate u_multiply_gate (
+    clock_gate u_step_gate (
         .clk         (clk),
         .enable      (in_valid),
         .test_enable (test_enable),
-        .gated_clk   (multiply_clk)
-    );
-
-    clock_gate u_sum_gate (
-        .clk         (clk),
-        .enable      (valid[2]),
-        .test_enable (test_enable),
-        .gated_clk   (sum_clk)
+        .gated_clk   (step_clk)
     );
 
     clock_gate u_round_gate (
         .clk         (clk),
-        .enable      (valid[3]),
+        .enable      (second),
         .test_enable (test_enable),
         .gated_clk   (round_clk)
     );
 
-    // MULTIPLIER STAGE 1
-    // Each 12x12 product is split on the phasor into a signed high and an
-    // unsigned low six-bit half.
-    logic signed [17:0] ii_high;
-    logic signed [17:0] ii_low;
-    logic signed [17:0] qq_high;
-    logic signed [17:0] qq_low;
-    logic signed [17:0] iq_high;
-    logic signed [17:0] iq_low;
-    logic signed [17:0] qi_high;
-    logic signed [17:0] qi_low;
-
-    always_ff @(posedge multiply_clk) begin
-        ii_high <= sample_i * phasor_i_high;
-        ii_low <= sample_i * phasor_i_low;
-        qq_high <= sample_q * phasor_q_high;
-        qq_low <= sample_q * phasor_q_low;
-        iq_high <= sample_i * phasor_q_high;
-        iq_low <= sample_i * phasor_q_low;
-        qi_high <= sample_q * phasor_i_high;
-        qi_low <= sample_q * phasor_i_low;
+    // OPERANDS OF THE STEP
+    logic signed [11:0] operand_i;
+    logic signed [11:0] operand_q;
+    logic signed [6:0]  digit_i;
+    logic signed [6:0]  digit_q;
+
+    // A new sample takes the multiplier first: an earlier one still in its
+    // second step is then one that a restart has dropped.
+    assign operand_i = in_valid ? sample[23:12] : kept_i;
+    assign operand_q = in_valid ? sample[11:0] : kept_q;
+    assign digit_i = in_valid ? {phasor[23], phasor[23:18]} : {1'b0, kept_phasor_i};
+    assign digit_q = in_valid ? {phasor[11], phasor[11:6]} : {1'b0, kept_phasor_q};
+
+    // x_I = sI pI - sQ pQ, x_Q = sI pQ + sQ pI, on one half of the phasor.
+    logic signed [19:0] partial_i;
+    logic signed [19:0] partial_q;
+
+    assign partial_i = 20'(operand_i * digit_i) - 20'(operand_q * digit_q);
+    assign partial_q = 20'(operand_i * digit_q) + 20'(operand_q * digit_i);
+
+    always_ff @(posedge step_clk) begin
+        kept_i <= sample[23:12];
+        kept_q <= sample[11:0];
+        kept_phasor_i <= phasor[17:12];
+        kept_phasor_q <= phasor[5:0];
+        high_i <= 19'(partial_i);
+        high_q <= 19'(partial_q);
     end
 
-    // MULTIPLIER STAGE 2
+    // ROUNDING
     logic signed [24:0] product_i;
     logic signed [24:0] product_q;
 
-    always_ff @(posedge sum_clk) begin
-        product_i <= ((25'(ii_high) - 25'(qq_high)) <<< 6) + 25'(ii_low) - 25'(qq_low);
-        product_q <= ((25'(iq_high) + 25'(qi_high)) <<< 6) + 25'(iq_low) + 25'(qi_low);
-    end
+    assign product_i = (25'(high_i) <<< 6) + 25'(partial_i);
+    assign product_q = (25'(high_q) <<< 6) + 25'(partial_q);
 
-    // ROUNDING
     always_ff @(posedge round_clk) begin
         derotated[31:16] <= 16'((product_i + 25'sd128) >>> 8);
         derotated[15:0] <= 16'((product_q + 25'sd128) >>> 8);
diff -ru a/rtl/diff_product.sv b/rtl/diff_product.sv
--- a/rtl/diff_product.sv
+++ b/rtl/diff_product.sv
@@ -1,5 +1,7 @@
 // Differential product x[n] conj(x[n-L]) with programmable rounding shift and saturation.
-module diff_product (
+module diff_product #(
+    parameter int SPACING = 4           // fewest cycles between accepted samples
+) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        test_enable,
@@ -13,14 +15,14 @@
     output logic        out_valid,      // four cycles after in_valid
     output logic [1:0]  out_beam,
     output logic [7:0]  out_count,
-    output logic [31:0] out_product,    // d[n], I [31:16], Q [15:0]
-    output logic        out_clip
+    output logic [31:0] out_product,    // d[n] from the cycle after out_valid, I [31:16], Q [15:0]
+    output logic        out_clip        // with out_valid
 );
 
     // SAMPLE TAGS
-    logic [9:6]      valid;
-    logic [8:6][1:0] beam;
-    logic [8:6][7:0] count;
+    logic [9:6] valid;
+    logic [1:0] last_beam;
+    logic [7:0] last_count;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -33,129 +35,201 @@
         end
     end
 
-    // STAGE CLOCKS
-    // Stage k is clocked only at the edge that ends a cycle in which stage k-1
-    // holds a sample, and holds otherwise, so every stage that the next one
-    // takes holds what a free-running stage would. The output stage loads
-    // with valid[8] as before.
-    logic [8:6]      stage_load;
-    logic [8:6]      stage_clk;
-    logic [8:6][1:0] beam_in;
-    logic [8:6][7:0] count_in;
-
-    assign stage_load = {valid[7:6], in_valid};
-    assign beam_in = {beam[7:6], in_beam};
-    assign count_in = {count[7:6], in_count};
-
-    for (genvar k = 6; k <= 8; k++) begin : g_stage
-        logic [1:0] stage_beam;
-        logic [7:0] stage_count;
+    // COMPLEX PRODUCT
+    // v_I = x_I xL_I + x_Q xL_Q and v_Q = x_Q xL_I - x_I xL_Q, 33 bits each.
+    // current, lagged and the tags hold from the cycle of in_valid until the
+    // next sample's aligned pair loads, at least SPACING cycles later. Samples
+    // closer than that come only after a restart, whose flush has emptied the
+    // pipeline of the earlier one.
+    logic signed [32:0] product_i;
+    logic signed [32:0] product_q;
+
+    if (SPACING >= 4) begin : g_serial
+        // Four cycles of one shared multiplier: one nibble of the lagged
+        // sample per cycle, the signed high nibble first, each step the
+        // running sum shifted by four bits plus the new partial products.
+        logic signed [15:0] current_i;
+        logic signed [15:0] current_q;
+        logic        [3:0]  nibble_i;
+        logic        [3:0]  nibble_q;
+        logic signed [4:0]  digit_i;
+        logic signed [4:0]  digit_q;
+        logic signed [21:0] partial_i;
+        logic signed [21:0] partial_q;
+        logic signed [32:0] sum_i;
+        logic signed [32:0] sum_q;
+        logic               sum_clk;
+
+        assign current_i = current[31:16];
+        assign current_q = current[15:0];
+
+        always_comb begin
+            nibble_i = lagged[19:16];
+            nibble_q = lagged[3:0];
+            if (in_valid) begin
+                nibble_i = lagged[31:28];
+                nibble_q = lagged[15:12];
+            end else if (valid[6]) begin
+                nibble_i = lagged[27:24];
+                nibble_q = lagged[11:8];
+            end else if (valid[7]) begin
+                nibble_i = lagged[23:20];
+                nibble_q = lagged[7:4];
+            end
+        end
+
+        // Only the first nibble carries the sign.
+        assign digit_i = {in_valid & nibble_i[3], nibble_i};
+        assign digit_q = {in_valid & nibble_q[3], nibble_q};
+        assign partial_i = 22'(current_i * digit_i) + 22'(current_q * digit_q);
+        assign partial_q = 22'(current_q * digit_i) - 22'(current_i * digit_q);
 
-        clock_gate u_gate (
+        clock_gate u_sum_gate (
             .clk         (clk),
-            .enable      (stage_load[k]),
+            .enable      (in_valid | valid[6] | valid[7] | valid[8]),
             .test_enable (test_enable),
-            .gated_clk   (stage_clk[k])
+            .gated_clk   (sum_clk)
         );
 
-        always_ff @(posedge stage_clk[k]) begin
-            stage_beam <= beam_in[k];
-            stage_count <= count_in[k];
+        always_ff @(posedge sum_clk) begin
+            sum_i <= (in_valid ? 33'sd0 : (sum_i <<< 4)) + 33'(partial_i);
+            sum_q <= (in_valid ? 33'sd0 : (sum_q <<< 4)) + 33'(partial_q);
         end
 
-        assign beam[k] = stage_beam;
-        assign count[k] = stage_count;
-    end
+        assign product_i = sum_i;
+        assign product_q = sum_q;
 
-    // OPERANDS
-    logic signed [15:0] current_i;
-    logic signed [15:0] current_q;
-    logic signed [7:0]  lagged_i_high;
-    logic signed [8:0]  lagged_i_low;
-    logic signed [7:0]  lagged_q_high;
-    logic signed [8:0]  lagged_q_low;
-
-    assign current_i = current[31:16];
-    assign current_q = current[15:0];
-    assign lagged_i_high = lagged[31:24];
-    assign lagged_i_low = {1'b0, lagged[23:16]};
-    assign lagged_q_high = lagged[15:8];
-    assign lagged_q_low = {1'b0, lagged[7:0]};
-
-    // MULTIPLIER STAGE 1
-    // Each 16x16 product is split on the lagged sample into a signed high and
-    // an unsigned low byte.
-    logic signed [23:0] ii_high;
-    logic signed [23:0] ii_low;
-    logic signed [23:0] qq_high;
-    logic signed [23:0] qq_low;
-    logic signed [23:0] qi_high;
-    logic signed [23:0] qi_low;
-    logic signed [23:0] iq_high;
-    logic signed [23:0] iq_low;
-
-    always_ff @(posedge stage_clk[6]) begin
-        ii_high <= current_i * lagged_i_high;
-        ii_low <= current_i * lagged_i_low;
-        qq_high <= current_q * lagged_q_high;
-        qq_low <= current_q * lagged_q_low;
-        qi_high <= current_q * lagged_i_high;
-        qi_low <= current_q * lagged_i_low;
-        iq_high <= current_i * lagged_q_high;
-        iq_low <= current_i * lagged_q_low;
-    end
+        // The tags hold with the operands.
+        assign last_beam = in_beam;
+        assign last_count = in_count;
+    end else begin : g_parallel
+        // Samples two cycles apart: each 16x16 product is split on the lagged
+        // sample into a signed high and an unsigned low byte, summed in the
+        // next stage and held one more. Stage k is clocked only at the edge
+        // that ends a cycle in which stage k-1 holds a sample, and carries the
+        // sample's tags.
+        logic [8:6]      stage_load;
+        logic [8:6]      stage_clk;
+        logic [8:6][1:0] beam;
+        logic [8:6][7:0] count;
+        logic [8:6][1:0] beam_in;
+        logic [8:6][7:0] count_in;
+
+        assign stage_load = {valid[7:6], in_valid};
+        assign beam_in = {beam[7:6], in_beam};
+        assign count_in = {count[7:6], in_count};
+
+        for (genvar k = 6; k <= 8; k++) begin : g_stage
+            logic [1:0] stage_beam;
+            logic [7:0] stage_count;
+
+            clock_gate u_gate (
+                .clk         (clk),
+                .enable      (stage_load[k]),
+                .test_enable (test_enable),
+                .gated_clk   (stage_clk[k])
+            );
+
+            always_ff @(posedge stage_clk[k]) begin
+                stage_beam <= beam_in[k];
+                stage_count <= count_in[k];
+            end
 
-    // MULTIPLIER STAGE 2
-    logic signed [32:0] full_i;
-    logic signed [32:0] full_q;
-
-    always_ff @(posedge stage_clk[7]) begin
-        full_i <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
-        full_q <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
-    end
+            assign beam[k] = stage_beam;
+            assign count[k] = stage_count;
+        end
 
-    // ROUNDING SHIFT
-    // (v + 2^(S-1)) >>> S is taken as ((2v >>> S) + 1) >>> 1, which also
-    // gives v unchanged at S = 0.
-    logic signed [33:0] doubled_i;
-    logic signed [33:0] doubled_q;
-    logic signed [33:0] shifted_i;
-    logic signed [33:0] shifted_q;
+        logic signed [15:0] current_i;
+        logic signed [15:0] current_q;
+        logic signed [7:0]  lagged_i_high;
+        logic signed [8:0]  lagged_i_low;
+        logic signed [7:0]  lagged_q_high;
+        logic signed [8:0]  lagged_q_low;
+        logic signed [23:0] ii_high;
+        logic signed [23:0] ii_low;
+        logic signed [23:0] qq_high;
+        logic signed [23:0] qq_low;
+        logic signed [23:0] qi_high;
+        logic signed [23:0] qi_low;
+        logic signed [23:0] iq_high;
+        logic signed [23:0] iq_low;
+        logic signed [32:0] full_i;
+        logic signed [32:0] full_q;
+        logic signed [32:0] held_i;
+        logic signed [32:0] held_q;
+
+        assign current_i = current[31:16];
+        assign current_q = current[15:0];
+        assign lagged_i_high = lagged[31:24];
+        assign lagged_i_low = {1'b0, lagged[23:16]};
+        assign lagged_q_high = lagged[15:8];
+        assign lagged_q_low = {1'b0, lagged[7:0]};
+
+        always_ff @(posedge stage_clk[6]) begin
+            ii_high <= current_i * lagged_i_high;
+            ii_low <= current_i * lagged_i_low;
+            qq_high <= current_q * lagged_q_high;
+            qq_low <= current_q * lagged_q_low;
+            qi_high <= current_q * lagged_i_high;
+            qi_low <= current_q * lagged_i_low;
+            iq_high <= current_i * lagged_q_high;
+            iq_low <= current_i * lagged_q_low;
+        end
 
-    assign doubled_i = {full_i, 1'b0};
-    assign doubled_q = {full_q, 1'b0};
+        always_ff @(posedge stage_clk[7]) begin
+            full_i <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
+            full_q <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
+        end
+
+        always_ff @(posedge stage_clk[8]) begin
+            held_i <= full_i;
+            held_q <= full_q;
+        end
 
-    always_ff @(posedge stage_clk[8]) begin
-        shifted_i <= doubled_i >>> shift;
-        shifted_q <= doubled_q >>> shift;
+        assign product_i = held_i;
+        assign product_q = held_q;
+        assign last_beam = beam[8];
+        assign last_count = count[8];
     end
 
-    // ROUND AND SATURATE
+    // ROUNDING SHIFT, ROUND AND SATURATE
+    // In the cycle of out_valid. (v + 2^(S-1)) >>> S is taken as
+    // ((2v >>> S) + 1) >>> 1, which also gives v unchanged at S = 0.
+    logic signed [33:0] shifted_i;
+    logic signed [33:0] shifted_q;
     logic signed [32:0] rounded_i;
     logic signed [32:0] rounded_q;
     logic               over_i;
     logic               over_q;
-    logic [15:0]        product_i;
-    logic [15:0]        product_q;
+    logic [15:0]        saturated_i;
+    logic [15:0]        saturated_q;
 
+    assign shifted_i = $signed({product_i, 1'b0}) >>> shift;
+    assign shifted_q = $signed({product_q, 1'b0}) >>> shift;
     assign rounded_i = 33'((shifted_i + 34'sd1) >>> 1);
     assign rounded_q = 33'((shifted_q + 34'sd1) >>> 1);
     assign over_i = rounded_i[32:15] != {18{rounded_i[32]}};
     assign over_q = rounded_q[32:15] != {18{rounded_q[32]}};
-    assign product_i = over_i ? {rounded_i[32], {15{~rounded_i[32]}}} : rounded_i[15:0];
-    assign product_q = over_q ? {rounded_q[32], {15{~rounded_q[32]}}} : rounded_q[15:0];
+    assign saturated_i = over_i ? {rounded_i[32], {15{~rounded_i[32]}}} : rounded_i[15:0];
+    assign saturated_q = over_q ? {rounded_q[32], {15{~rounded_q[32]}}} : rounded_q[15:0];
 
-    // Loaded only with a sample, so the word is steady at the edge where the
-    // clock-gated tap history takes it.
+    // The tags leave with out_valid, d[n] a cycle later, so that it holds
+    // through every slot of its beam-sample and the tap history can take it
+    // after the last one.
     always_ff @(posedge clk) begin
         if (valid[8]) begin
-            out_product <= {product_i, product_q};
-            out_clip <= over_i | over_q;
-            out_beam <= beam[8];
-            out_count <= count[8];
+            out_beam <= last_beam;
+            out_count <= last_count;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (valid[9]) begin
+            out_product <= {saturated_i, saturated_q};
         end
     end
 
+    assign out_clip = over_i | over_q;
     assign out_valid = valid[9];
 
 endmodule
diff -ru a/rtl/psum_engine.sv b/rtl/psum_engine.sv
--- a/rtl/psum_engine.sv
+++ b/rtl/psum_engine.sv
@@ -9,12 +9,13 @@
     input  logic                   flush,
     input  logic [6:0]             lag,
     input  logic                   framed,
-    input  logic                   in_valid,        // d[n] is in the tap history from the next cycle
+    input  logic                   in_valid,        // d[n] is tap 0 from the next cycle
     input  logic [1:0]             in_beam,
     input  logic [7:0]             in_count,
     input  logic                   in_clip,
     input  logic [7:0][31:0]       coeff_words,
     output logic [1:0]             slot_beam,
+    output logic                   tap_shift,       // the tap history takes d[n] of slot_beam
     output logic [DEPTH-1:0]       tap_valid,
     output logic [LANES-1:0][31:0] lane_coeff,
     output logic [LANES-1:0][15:0] window,
@@ -149,6 +150,10 @@
 
     assign slot_beam = beam[0];
 
+    // After its last slot a beam-sample's d[n] joins its beam's history, unless a
+    // flush has dropped the beam-sample.
+    assign tap_shift = active[0] & (slot[0] == 3'(SLOTS - 1)) & ~flush;
+
     // LANE COEFFICIENTS
     always_ff @(posedge clk) begin
         for (int lane = 0; lane < LANES; lane++) begin
diff -ru a/rtl/subarray_corr.sv b/rtl/subarray_corr.sv
--- a/rtl/subarray_corr.sv
+++ b/rtl/subarray_corr.sv
@@ -183,7 +183,7 @@
         .clk         (clk),
         .rst_n       (rst_n),
         .test_enable (test_enable),
-        .in_valid    (sample_valid),
+        .in_valid    (accept),
         .sample      (sample_iq),
         .phasor      (sample_phasor),
         .derotated   (derotated)
@@ -346,7 +346,9 @@
     logic [31:0] product;
     logic        product_clip;
 
-    diff_product u_diff_product (
+    diff_product #(
+        .SPACING (SLOTS)
+    ) u_diff_product (
         .clk         (clk),
         .rst_n       (rst_n),
         .test_enable (test_enable),
@@ -366,6 +368,7 @@
 
     // TAP HISTORY
     logic [1:0]             slot_beam;
+    logic                   tap_shift;
     logic [DEPTH-1:0][31:0] taps;
     logic [DEPTH-1:0]       tap_valid;
 
@@ -374,8 +377,8 @@
     ) u_tap_history (
         .clk         (clk),
         .test_enable (test_enable),
-        .shift_valid (product_valid),
-        .shift_beam  (product_beam),
+        .shift_valid (tap_shift),
+        .shift_beam  (slot_beam),
         .product     (product),
         .read_beam   (slot_beam),
         .taps        (taps)
@@ -418,6 +421,7 @@
         .in_clip         (product_clip),
         .coeff_words     (coeff_words),
         .slot_beam       (slot_beam),
+        .tap_shift       (tap_shift),
         .tap_valid       (tap_valid),
         .lane_coeff      (lane_coeff),
         .window          (window),
diff -ru a/rtl/tap_history.sv b/rtl/tap_history.sv
--- a/rtl/tap_history.sv
+++ b/rtl/tap_history.sv
@@ -1,21 +1,24 @@
 // Recent differential products of each beam, in flops behind one clock gate per beam.
+// Tap 0 is the newest product itself, which holds through every slot of its
+// beam-sample; each beam keeps the DEPTH-1 products before it and takes the newest
+// after the last slot.
 module tap_history #(
     parameter int DEPTH = 16
 ) (
     input  logic                   clk,
     input  logic                   test_enable,
-    input  logic                   shift_valid,
+    input  logic                   shift_valid,  // the last slot of a beam-sample
     input  logic [1:0]             shift_beam,
-    input  logic [31:0]            product,
+    input  logic [31:0]            product,      // d[n] of the beam-sample in its slots
     input  logic [1:0]             read_beam,
-    output logic [DEPTH-1:0][31:0] taps      // d[n-j] at index j
+    output logic [DEPTH-1:0][31:0] taps          // d[n-j] at index j
 );
 
-    logic [3:0][DEPTH-1:0][31:0] banks;
+    logic [3:0][DEPTH-2:0][31:0] banks;
 
     for (genvar b = 0; b < 4; b++) begin : g_bank
         logic                   bank_clk;
-        logic [DEPTH-1:0][31:0] bank;
+        logic [DEPTH-2:0][31:0] bank;
 
         clock_gate u_gate (
             .clk         (clk),
@@ -25,12 +28,12 @@
         );
 
         always_ff @(posedge bank_clk) begin
-            bank <= {bank[DEPTH-2:0], product};
+            bank <= {bank[DEPTH-3:0], product};
         end
 
         assign banks[b] = bank;
     end
 
-    assign taps = banks[read_beam];
+    assign taps = {banks[read_beam], product};
 
 endmodule
