diff -ruN a/rtl/subarray_corr.sv b/rtl/subarray_corr.sv
--- a/rtl/subarray_corr.sv	2026-12-20 23:36:59.196726578 +0000
+++ b/rtl/subarray_corr.sv	2026-12-20 23:38:04.777127170 +0000
@@ -71,6 +71,7 @@
 
     // CONFIGURATION
     logic [6:0] lag;
+    logic       framed;
     logic [4:0] shift;
     logic       lag_write;
     logic       shift_write;
@@ -85,10 +86,12 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             lag <= 7'd16;
+            framed <= 1'b0;
             shift <= 5'd8;
         end else begin
             if (lag_write) begin
                 lag <= cfg_data[6:0];
+                framed <= cfg_data[7];
             end
             if (shift_write) begin
                 shift <= cfg_data[4:0];
@@ -334,6 +337,7 @@
     // SEGMENT LANES
     // With four lanes, the odd lane of each pair takes taps 16 to 31.
     logic [LANES-1:0][31:0] lane_coeff;
+    logic [LANES-1:0][15:0] window;
     logic [LANES-1:0][20:0] lane_sum_i;
     logic [LANES-1:0][20:0] lane_sum_q;
 
@@ -344,6 +348,7 @@
             .clk       (clk),
             .taps      (taps[FIRST +: 16]),
             .tap_valid (tap_valid[FIRST +: 16]),
+            .window    (window[l]),
             .coeff     (lane_coeff[l]),
             .sum_i     (lane_sum_i[l]),
             .sum_q     (lane_sum_q[l])
@@ -358,6 +363,7 @@
         .rst_n           (rst_n),
         .flush           (flush),
         .lag             (lag),
+        .framed          (framed),
         .in_valid        (product_valid),
         .in_beam         (product_beam),
         .in_count        (product_count),
@@ -366,6 +372,7 @@
         .slot_beam       (slot_beam),
         .tap_valid       (tap_valid),
         .lane_coeff      (lane_coeff),
+        .window          (window),
         .lane_sum_i      (lane_sum_i),
         .lane_sum_q      (lane_sum_q),
         .ram0_read_data  (psum0_read_data),
diff -ruN a/rtl/psum_engine.sv b/rtl/psum_engine.sv
--- a/rtl/psum_engine.sv	2026-12-20 23:36:59.196233877 +0000
+++ b/rtl/psum_engine.sv	2026-12-20 23:38:04.777822750 +0000
@@ -7,6 +7,7 @@
     input  logic                   rst_n,
     input  logic                   flush,
     input  logic [6:0]             lag,
+    input  logic                   framed,
     input  logic                   in_valid,        // d[n] is in the tap history from the next cycle
     input  logic [1:0]             in_beam,
     input  logic [7:0]             in_count,
@@ -15,6 +16,7 @@
     output logic [1:0]             slot_beam,
     output logic [DEPTH-1:0]       tap_valid,
     output logic [LANES-1:0][31:0] lane_coeff,
+    output logic [LANES-1:0][15:0] window,
     input  logic [LANES-1:0][20:0] lane_sum_i,
     input  logic [LANES-1:0][20:0] lane_sum_q,
     input  logic [31:0]            ram0_read_data,  // registers at the SRAM outputs
@@ -135,6 +137,30 @@
         end
     end
 
+    // LANE WINDOWS
+    // With framed set, tap k of the correlation counts only while k + lag <=
+    // 127, which keeps the data before the preamble out of the sum. The mask
+    // is loaded one slot ahead, as the coefficients are.
+    always_ff @(posedge clk) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+            int group;
+            int half;
+            int first;
+
+            group = PAIRED ? lane / 2 : lane;
+            half = PAIRED ? lane % 2 : 0;
+            first = 0;
+            for (int s = 0; s < SLOTS; s++) begin
+                if (next_slot == 3'(s)) begin
+                    first = PAIRED ? 32 * segment(group, s) + 16 * half : 16 * segment(group, s);
+                end
+            end
+            for (int j = 0; j < 16; j++) begin
+                window[lane][j] <= !framed || (first + j + int'(lag) <= 127);
+            end
+        end
+    end
+
     // PARTIAL-SUM READS
     // Segment s reads T_s+1[n-16] in its own slot. Each RAM then sees at most
     // one read per cycle: at two lanes the idle read of segment 7 lets ram1
diff -ruN a/rtl/segment_lane.sv b/rtl/segment_lane.sv
--- a/rtl/segment_lane.sv	2026-12-20 23:36:59.196591165 +0000
+++ b/rtl/segment_lane.sv	2026-12-20 23:38:04.777473401 +0000
@@ -3,6 +3,7 @@
     input  logic               clk,
     input  logic [15:0][31:0]  taps,        // d[n-j], I [31:16], Q [15:0]
     input  logic [15:0]        tap_valid,
+    input  logic [15:0]        window,      // taps inside the framed window
     input  logic [31:0]        coeff,       // code of tap j at [2j+1:2j]
     output logic signed [20:0] sum_i,
     output logic signed [20:0] sum_q
@@ -12,11 +13,14 @@
     // rot(c, d) swaps I and Q when c is odd, negates I when c is 1 or 2 and
     // negates Q when c is 2 or 3. A negated term enters as the inverted word
     // and its +1 is added back with the group sum.
+    logic        [15:0] valid;
     logic signed [16:0] term_i [16];
     logic signed [16:0] term_q [16];
     logic        [15:0] invert_i;
     logic        [15:0] invert_q;
 
+    assign valid = tap_valid & window;
+
     always_comb begin
         for (int j = 0; j < 16; j++) begin
             logic [1:0]  code;
@@ -30,10 +34,10 @@
             tap_q = {taps[j][15], taps[j][15:0]};
             source_i = code[0] ? tap_q : tap_i;
             source_q = code[0] ? tap_i : tap_q;
-            invert_i[j] = tap_valid[j] & (code[0] ^ code[1]);
-            invert_q[j] = tap_valid[j] & code[1];
-            term_i[j] = tap_valid[j] ? (source_i ^ {17{invert_i[j]}}) : 17'd0;
-            term_q[j] = tap_valid[j] ? (source_q ^ {17{invert_q[j]}}) : 17'd0;
+            invert_i[j] = valid[j] & (code[0] ^ code[1]);
+            invert_q[j] = valid[j] & code[1];
+            term_i[j] = valid[j] ? (source_i ^ {17{invert_i[j]}}) : 17'd0;
+            term_q[j] = valid[j] ? (source_q ^ {17{invert_q[j]}}) : 17'd0;
         end
     end
 
