diff -ru b/rtl/diff_product.sv c/rtl/diff_product.sv
--- a/rtl/diff_product.sv	2026-12-21 10:29:48.715510512 +0000
+++ b/rtl/diff_product.sv	2026-12-21 11:20:38.117364066 +0000
@@ -13,7 +13,7 @@
     output logic        out_valid,      // four cycles after in_valid
     output logic [1:0]  out_beam,
     output logic [7:0]  out_count,
-    output logic [31:0] out_product,    // d[n], I [31:16], Q [15:0]
+    output logic [3:0][31:0] out_product,   // each beam's latest d[n], I [31:16], Q [15:0]
     output logic        out_clip
 );
 
@@ -146,10 +146,18 @@
     assign product_q = over_q ? {rounded_q[32], {15{~rounded_q[32]}}} : rounded_q[15:0];
 
     // Loaded only with a sample, so the word is steady at the edge where the
-    // clock-gated tap history takes it.
+    // clock-gated tap history takes it. Each beam keeps its own word, so the
+    // inputs of a beam's tap-history bank change only with its own samples.
+    always_ff @(posedge clk) begin
+        for (int b = 0; b < 4; b++) begin
+            if (valid[8] && beam[8] == 2'(b)) begin
+                out_product[b] <= {product_i, product_q};
+            end
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (valid[8]) begin
-            out_product <= {product_i, product_q};
             out_clip <= over_i | over_q;
             out_beam <= beam[8];
             out_count <= count[8];
diff -ru b/rtl/psum_engine.sv c/rtl/psum_engine.sv
--- a/rtl/psum_engine.sv	2026-12-21 10:29:48.718708532 +0000
+++ b/rtl/psum_engine.sv	2026-12-21 11:20:38.118418120 +0000
@@ -1,7 +1,8 @@
 // Segment schedule, partial-sum recursion through two SRAMs, and the correlation output.
 module psum_engine #(
     parameter int  LANES = 2,
-    localparam int DEPTH = (LANES == 4) ? 32 : 16
+    localparam int DEPTH = (LANES == 4) ? 32 : 16,
+    localparam int OFFSET_BITS = $clog2(DEPTH)
 ) (
     input  logic                   clk,
     input  logic                   rst_n,
@@ -13,6 +14,7 @@
     input  logic [1:0]             in_beam,
     input  logic [7:0]             in_count,
     input  logic                   in_clip,
+    input  logic [OFFSET_BITS-1:0] in_offset,       // tap history's word of d[n]
     input  logic [7:0][31:0]       coeff_words,
     output logic [1:0]             slot_beam,
     output logic [DEPTH-1:0]       tap_valid,
@@ -132,49 +134,100 @@
         assign count[k] = stage_count;
     end
 
-    // Tap j of sample n is d[n-j], which counts as zero before the restart.
-    logic [DEPTH-1:1] older_valid;
+    // TAP ORDER
+    // The tap history writes d[n] of a beam in place, one word below its
+    // d[n-1], so tap j of the sample is in word (offset + j) mod DEPTH, where
+    // offset is the word of d[n]. The tap valids, coefficients and windows
+    // are rotated to the words, so each lane adds the same terms as over
+    // shifted taps.
+    logic [OFFSET_BITS-1:0] offset;
+    logic [OFFSET_BITS-1:0] next_offset;
+
+    assign next_offset = start ? in_offset : offset;
+
+    always_ff @(posedge clk) begin
+        offset <= next_offset;
+    end
 
+    // Tap j of sample n is d[n-j], which counts as zero before the restart.
     always_ff @(posedge clk) begin
         if (start) begin
             emit[0] <= in_count >= 8'(lag) + 8'd127;
             clip[0] <= in_clip;
-            for (int j = 1; j < DEPTH; j++) begin
-                older_valid[j] <= in_count >= 8'(j);
+            for (int w = 0; w < DEPTH; w++) begin
+                logic [OFFSET_BITS-1:0] j;
+
+                j = OFFSET_BITS'(w) - in_offset;
+                tap_valid[w] <= in_count >= 8'(j);
             end
         end
     end
 
-    assign tap_valid = {older_valid, 1'b1};
-
     assign slot_beam = beam[0];
 
+    // SEGMENT CODES
+    // Each segment's codes rotated to the words of the tap history, the code
+    // of tap t at [2w+1:2w] with w = (offset + t) mod DEPTH. The rotation
+    // comes before the slot's choice of segment, so it changes only with the
+    // offset.
+    logic [SEGMENTS-1:0][2*DEPTH-1:0] segment_codes;
+
+    always_comb begin
+        for (int s = 0; s < SEGMENTS; s++) begin
+            logic [2*DEPTH-1:0] codes;
+
+            for (int h = 0; h < DEPTH / 16; h++) begin
+                codes[32*h +: 32] = coeff_words[(DEPTH / 16) * s + h];
+            end
+            for (int w = 0; w < DEPTH; w++) begin
+                logic [OFFSET_BITS-1:0] tap;
+
+                tap = OFFSET_BITS'(w) - next_offset;
+                segment_codes[s][2*w +: 2] = codes[2*tap +: 2];
+            end
+        end
+    end
+
+    // NEXT SEGMENT
+    // Each group's next segment, and its window bit of tap t at [t]. With
+    // framed set, tap k of the correlation counts only while k + lag <= 127,
+    // which keeps the data before the preamble out of the sum.
+    logic [GROUPS-1:0][2:0]       next_segment;
+    logic [GROUPS-1:0][DEPTH-1:0] next_window;
+
+    always_comb begin
+        for (int g = 0; g < GROUPS; g++) begin
+            next_segment[g] = 3'd0;
+            for (int s = 0; s < SLOTS; s++) begin
+                if (next_slot == 3'(s)) begin
+                    next_segment[g] = 3'(segment(g, s));
+                end
+            end
+            for (int t = 0; t < DEPTH; t++) begin
+                next_window[g][t] = !framed || (DEPTH * int'(next_segment[g]) + t + int'(lag) <= 127);
+            end
+        end
+    end
+
     // LANE COEFFICIENTS
+    // Lane 2g+h of a pair takes words 16h to 16h+15 of the tap history.
     always_ff @(posedge clk) begin
         for (int lane = 0; lane < LANES; lane++) begin
             int group;
             int half;
-            int word;
 
             group = PAIRED ? lane / 2 : lane;
             half = PAIRED ? lane % 2 : 0;
-            word = 0;
-            for (int s = 0; s < SLOTS; s++) begin
-                if (next_slot == 3'(s)) begin
-                    word = PAIRED ? 2 * segment(group, s) + half : segment(group, s);
-                end
-            end
-            lane_coeff[lane] <= coeff_words[word];
+            lane_coeff[lane] <= segment_codes[next_segment[group]][32*half +: 32];
         end
     end
 
     // LANE WINDOWS
-    // With framed set, tap k of the correlation counts only while k + lag <=
-    // 127, which keeps the data before the preamble out of the sum. The mask
-    // is loaded one slot ahead, as the coefficients are. With framed clear
-    // every mask is all ones, so the masks are clocked only while framed is
-    // set, in the cycle after it was set (which loads the ones once it clears)
-    // and after a reset.
+    // The mask is loaded one slot ahead, as the coefficients are, and rotated
+    // to the words of the tap history. With framed clear every mask is all
+    // ones, so the masks are clocked only while framed is set, in the cycle
+    // after it was set (which loads the ones once it clears) and after a
+    // reset.
     logic window_reload;
     logic window_clk;
 
@@ -197,18 +250,14 @@
         for (int lane = 0; lane < LANES; lane++) begin
             int group;
             int half;
-            int first;
 
             group = PAIRED ? lane / 2 : lane;
             half = PAIRED ? lane % 2 : 0;
-            first = 0;
-            for (int s = 0; s < SLOTS; s++) begin
-                if (next_slot == 3'(s)) begin
-                    first = PAIRED ? 32 * segment(group, s) + 16 * half : 16 * segment(group, s);
-                end
-            end
             for (int j = 0; j < 16; j++) begin
-                window[lane][j] <= !framed || (first + j + int'(lag) <= 127);
+                logic [OFFSET_BITS-1:0] tap;
+
+                tap = OFFSET_BITS'(16 * half + j) - next_offset;
+                window[lane][j] <= next_window[group][tap];
             end
         end
     end
diff -ru b/rtl/subarray_corr.sv c/rtl/subarray_corr.sv
--- a/rtl/subarray_corr.sv	2026-12-21 10:29:29.690987390 +0000
+++ b/rtl/subarray_corr.sv	2026-12-21 11:20:38.118802321 +0000
@@ -321,7 +321,7 @@
     logic        product_valid;
     logic [1:0]  product_beam;
     logic [7:0]  product_count;
-    logic [31:0] product;
+    logic [3:0][31:0] product;
     logic        product_clip;
 
     diff_product u_diff_product (
@@ -343,20 +343,23 @@
     );
 
     // TAP HISTORY
-    logic [1:0]             slot_beam;
-    logic [DEPTH-1:0][31:0] taps;
-    logic [DEPTH-1:0]       tap_valid;
+    logic [1:0]               slot_beam;
+    logic [$clog2(DEPTH)-1:0] tap_offset;
+    logic [DEPTH-1:0][31:0]   taps;
+    logic [DEPTH-1:0]         tap_valid;
 
     tap_history #(
         .DEPTH (DEPTH)
     ) u_tap_history (
-        .clk         (clk),
-        .test_enable (test_enable),
-        .shift_valid (product_valid),
-        .shift_beam  (product_beam),
-        .product     (product),
-        .read_beam   (slot_beam),
-        .taps        (taps)
+        .clk          (clk),
+        .rst_n        (rst_n),
+        .test_enable  (test_enable),
+        .shift_valid  (product_valid),
+        .shift_beam   (product_beam),
+        .product      (product),
+        .shift_offset (tap_offset),
+        .read_beam    (slot_beam),
+        .taps         (taps)
     );
 
     // SEGMENT LANES
@@ -394,6 +397,7 @@
         .in_beam         (product_beam),
         .in_count        (product_count),
         .in_clip         (product_clip),
+        .in_offset       (tap_offset),
         .coeff_words     (coeff_words),
         .slot_beam       (slot_beam),
         .tap_valid       (tap_valid),
diff -ru b/rtl/tap_history.sv c/rtl/tap_history.sv
--- a/rtl/tap_history.sv	2026-12-21 10:28:44.340196396 +0000
+++ b/rtl/tap_history.sv	2026-12-21 11:20:38.118624292 +0000
@@ -1,21 +1,30 @@
-// Recent differential products of each beam, in flops behind one clock gate per beam.
+// Recent differential products of each beam, written in place behind a clock gate per beam and per word.
 module tap_history #(
-    parameter int DEPTH = 16
+    parameter int  DEPTH = 16,
+    localparam int OFFSET_BITS = $clog2(DEPTH)
 ) (
     input  logic                   clk,
+    input  logic                   rst_n,
     input  logic                   test_enable,
     input  logic                   shift_valid,
     input  logic [1:0]             shift_beam,
-    input  logic [31:0]            product,
+    input  logic [3:0][31:0]       product,         // each beam's latest d[n]
+    output logic [OFFSET_BITS-1:0] shift_offset,    // word that the shifting beam's d[n] goes to
     input  logic [1:0]             read_beam,
-    output logic [DEPTH-1:0][31:0] taps      // d[n-j] at index j
+    output logic [DEPTH-1:0][31:0] taps             // d[n-j] in word (offset + j) mod DEPTH
 );
 
+    // Each beam's products go into its bank one word below the last, so with
+    // d[n] in word offset, d[n-j] is in word (offset + j) mod DEPTH. Only the
+    // written word is clocked, through the beam's gate and then the word's. A
+    // restart leaves the words as they are: the tap valids, rotated as the
+    // words are, leave out every d from before it.
+    logic [3:0][OFFSET_BITS-1:0]  free;             // word of the beam's next product
     logic [3:0][DEPTH-1:0][31:0] banks;
 
     for (genvar b = 0; b < 4; b++) begin : g_bank
         logic                   bank_clk;
-        logic [DEPTH-1:0][31:0] bank;
+        logic [OFFSET_BITS-1:0] bank_free;
 
         clock_gate u_gate (
             .clk         (clk),
@@ -24,13 +33,36 @@
             .gated_clk   (bank_clk)
         );
 
-        always_ff @(posedge bank_clk) begin
-            bank <= {bank[DEPTH-2:0], product};
+        always_ff @(posedge bank_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                bank_free <= '0;
+            end else begin
+                bank_free <= bank_free - 1'b1;
+            end
         end
 
-        assign banks[b] = bank;
+        assign free[b] = bank_free;
+
+        for (genvar w = 0; w < DEPTH; w++) begin : g_word
+            logic        word_clk;
+            logic [31:0] word;
+
+            clock_gate u_gate (
+                .clk         (bank_clk),
+                .enable      (free[b] == OFFSET_BITS'(w)),
+                .test_enable (test_enable),
+                .gated_clk   (word_clk)
+            );
+
+            always_ff @(posedge word_clk) begin
+                word <= product[b];
+            end
+
+            assign banks[b][w] = word;
+        end
     end
 
+    assign shift_offset = free[shift_beam];
     assign taps = banks[read_beam];
 
 endmodule
