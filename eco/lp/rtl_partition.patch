diff -ru a/rtl/derotator.sv b/rtl/derotator.sv
--- a/rtl/derotator.sv	2026-12-21 10:28:44.315703228 +0000
+++ b/rtl/derotator.sv	2026-12-21 10:28:52.048756862 +0000
@@ -1,6 +1,9 @@
 // Complex multiply of a sample by the oscillator phasor, rounded to 16-bit components.
 module derotator (
     input  logic        clk,
+    input  logic        rst_n,
+    input  logic        test_enable,
+    input  logic        in_valid,       // a sample is in the input register
     input  logic [23:0] sample,         // I [23:12], Q [11:0]
     input  logic [23:0] phasor,         // I [23:12], Q [11:0]
     output logic [31:0] derotated       // I [31:16], Q [15:0]
@@ -21,6 +24,45 @@
     assign phasor_q_high = phasor[11:6];
     assign phasor_q_low = {1'b0, phasor[5:0]};
 
+    // STAGE CLOCKS
+    // A stage is clocked only at the edge that ends a cycle in which its input
+    // holds a sample (valid in the input register, accepted or not), so the
+    // lag line reads the same derotated word as from free-running stages.
+    logic [3:2] valid;
+    logic       multiply_clk;
+    logic       sum_clk;
+    logic       round_clk;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            valid <= '0;
+        end else begin
+            valid[2] <= in_valid;
+            valid[3] <= valid[2];
+        end
+    end
+
+    clock_gate u_multiply_gate (
+        .clk         (clk),
+        .enable      (in_valid),
+        .test_enable (test_enable),
+        .gated_clk   (multiply_clk)
+    );
+
+    clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (valid[2]),
+        .test_enable (test_enable),
+        .gated_clk   (sum_clk)
+    );
+
+    clock_gate u_round_gate (
+        .clk         (clk),
+        .enable      (valid[3]),
+        .test_enable (test_enable),
+        .gated_clk   (round_clk)
+    );
+
     // MULTIPLIER STAGE 1
     // Each 12x12 product is split on the phasor into a signed high and an
     // unsigned low six-bit half.
@@ -33,7 +75,7 @@
     logic signed [17:0] qi_high;
     logic signed [17:0] qi_low;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge multiply_clk) begin
         ii_high <= sample_i * phasor_i_high;
         ii_low <= sample_i * phasor_i_low;
         qq_high <= sample_q * phasor_q_high;
@@ -48,13 +90,13 @@
     logic signed [24:0] product_i;
     logic signed [24:0] product_q;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge sum_clk) begin
         product_i <= ((25'(ii_high) - 25'(qq_high)) <<< 6) + 25'(ii_low) - 25'(qq_low);
         product_q <= ((25'(iq_high) + 25'(qi_high)) <<< 6) + 25'(iq_low) + 25'(qi_low);
     end
 
     // ROUNDING
-    always_ff @(posedge clk) begin
+    always_ff @(posedge round_clk) begin
         derotated[31:16] <= 16'((product_i + 25'sd128) >>> 8);
         derotated[15:0] <= 16'((product_q + 25'sd128) >>> 8);
     end
diff -ru a/rtl/diff_product.sv b/rtl/diff_product.sv
--- a/rtl/diff_product.sv	2026-12-21 10:28:44.315747773 +0000
+++ b/rtl/diff_product.sv	2026-12-21 10:29:48.715510512 +0000
@@ -2,6 +2,7 @@
 module diff_product (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_enable,
     input  logic        flush,
     input  logic [4:0]  shift,
     input  logic        in_valid,
@@ -32,11 +33,38 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        beam[6] <= in_beam;
-        count[6] <= in_count;
-        beam[8:7] <= beam[7:6];
-        count[8:7] <= count[7:6];
+    // STAGE CLOCKS
+    // Stage k is clocked only at the edge that ends a cycle in which stage k-1
+    // holds a sample, and holds otherwise, so every stage that the next one
+    // takes holds what a free-running stage would. The output stage loads
+    // with valid[8] as before.
+    logic [8:6]      stage_load;
+    logic [8:6]      stage_clk;
+    logic [8:6][1:0] beam_in;
+    logic [8:6][7:0] count_in;
+
+    assign stage_load = {valid[7:6], in_valid};
+    assign beam_in = {beam[7:6], in_beam};
+    assign count_in = {count[7:6], in_count};
+
+    for (genvar k = 6; k <= 8; k++) begin : g_stage
+        logic [1:0] stage_beam;
+        logic [7:0] stage_count;
+
+        clock_gate u_gate (
+            .clk         (clk),
+            .enable      (stage_load[k]),
+            .test_enable (test_enable),
+            .gated_clk   (stage_clk[k])
+        );
+
+        always_ff @(posedge stage_clk[k]) begin
+            stage_beam <= beam_in[k];
+            stage_count <= count_in[k];
+        end
+
+        assign beam[k] = stage_beam;
+        assign count[k] = stage_count;
     end
 
     // OPERANDS
@@ -66,7 +94,7 @@
     logic signed [23:0] iq_high;
     logic signed [23:0] iq_low;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[6]) begin
         ii_high <= current_i * lagged_i_high;
         ii_low <= current_i * lagged_i_low;
         qq_high <= current_q * lagged_q_high;
@@ -81,7 +109,7 @@
     logic signed [32:0] full_i;
     logic signed [32:0] full_q;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[7]) begin
         full_i <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
         full_q <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
     end
@@ -97,7 +125,7 @@
     assign doubled_i = {full_i, 1'b0};
     assign doubled_q = {full_q, 1'b0};
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[8]) begin
         shifted_i <= doubled_i >>> shift;
         shifted_q <= doubled_q >>> shift;
     end
diff -ru a/rtl/lag_line.sv b/rtl/lag_line.sv
--- a/rtl/lag_line.sv	2026-12-21 10:28:44.315857326 +0000
+++ b/rtl/lag_line.sv	2026-12-21 10:58:20.768758887 +0000
@@ -2,8 +2,10 @@
 module lag_line (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_enable,
     input  logic        flush,
     input  logic [6:0]  lag,
+    input  logic        in_sample,      // a sample in the input register, accepted or not
     input  logic        in_valid,       // accepted sample
     input  logic [1:0]  in_beam,
     input  logic [7:0]  in_count,
@@ -14,6 +16,7 @@
     output logic        write_en,
     output logic [7:0]  write_addr,
     output logic [31:0] write_data,
+    output logic        out_load,       // the aligned pair loads at the end of this cycle
     output logic        out_valid,      // four cycles after in_valid
     output logic [1:0]  out_beam,
     output logic [7:0]  out_count,
@@ -38,43 +41,85 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        beam[2] <= in_beam;
-        count[2] <= in_count;
-        beam[5:3] <= beam[4:2];
-        count[5:3] <= count[4:2];
+    // STAGE CLOCKS
+    // Stage k is clocked only at the edge that ends a cycle in which stage k-1
+    // holds a sample, and holds otherwise; every value that the next stage or
+    // an SRAM access takes is the one a free-running stage would hold.
+    logic [5:2]      stage_load;
+    logic [5:2]      stage_clk;
+    logic [5:2][1:0] beam_in;
+    logic [5:2][7:0] count_in;
+
+    assign stage_load = {valid[4:2], in_sample};
+    assign beam_in = {beam[4:2], in_beam};
+    assign count_in = {count[4:2], in_count};
+
+    for (genvar k = 2; k <= 5; k++) begin : g_stage
+        logic [1:0] stage_beam;
+        logic [7:0] stage_count;
+
+        clock_gate u_gate (
+            .clk         (clk),
+            .enable      (stage_load[k]),
+            .test_enable (test_enable),
+            .gated_clk   (stage_clk[k])
+        );
+
+        always_ff @(posedge stage_clk[k]) begin
+            stage_beam <= beam_in[k];
+            stage_count <= count_in[k];
+        end
+
+        assign beam[k] = stage_beam;
+        assign count[k] = stage_count;
     end
 
     // SRAM ACCESS
     // At L = 64 the read and the write of one sample share an address, so the
     // read goes out one cycle ahead of the write. One cycle is also the most
     // that keeps clear of the next sample of the same beam at two cycles per
-    // beam-sample and L = 1.
+    // beam-sample and L = 1. A read whose word the aligned pair replaces by
+    // zero (n < L) is left out; its own compare of stage 2's count decides it,
+    // apart from lag_unwritten, which selects the zero two cycles later.
+    logic lag_written;
+
+    assign lag_written = count[2] >= {1'b0, lag};
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             read_en <= 1'b0;
             write_en <= 1'b0;
         end else begin
-            read_en <= valid[2] & ~flush;
+            read_en <= valid[2] & ~flush & lag_written;
             write_en <= valid[3] & ~flush;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[3]) begin
         read_addr <= {beam[2], count[2][5:0] - lag[5:0]};
+    end
+
+    always_ff @(posedge stage_clk[4]) begin
         write_addr <= {beam[3], count[3][5:0]};
     end
 
     assign write_data = sample;
 
     // ALIGNED PAIR
+    // lag_unwritten selects the zero of all 32 lagged bits at the head of the
+    // differential product's complex multiply, the partition's worst path. It
+    // stays on the free clock, whose edge comes before those behind a gate.
     logic lag_unwritten;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[5]) begin
         out_current <= sample;
+    end
+
+    always_ff @(posedge clk) begin
         lag_unwritten <= count[4] < {1'b0, lag};
     end
 
+    assign out_load = valid[4];
     assign out_valid = valid[5];
     assign out_beam = beam[5];
     assign out_count = count[5];
diff -ru a/rtl/mbist_engine.sv b/rtl/mbist_engine.sv
--- a/rtl/mbist_engine.sv	2026-12-21 10:28:44.315955754 +0000
+++ b/rtl/mbist_engine.sv	2026-12-21 10:29:24.363038848 +0000
@@ -2,6 +2,7 @@
 module mbist_engine (
     input  logic            clk,
     input  logic            rst_n,
+    input  logic            test_enable,
     input  logic            start,
     input  logic [2:0][31:0] read_data,     // registers at the SRAM outputs
     output logic            bist_en,
@@ -45,20 +46,40 @@
     assign background = reading ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
     assign last_address = descending ? address == 8'd0 : address == 8'd255;
 
+    // ENGINE CLOCK
+    // Outside a test the engine holds everything (busy is low exactly when
+    // the state is IDLE), so its registers are clocked only during a test and
+    // on the start request, which raises busy and clears done and fail. The
+    // finished pulse stays on the free clock.
+    logic engine_clk;
+
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (start | busy),
+        .test_enable (test_enable),
+        .gated_clk   (engine_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            finished <= 1'b0;
+        end else begin
+            finished <= state == LEAVE && pause == 2'd2;
+        end
+    end
+
+    always_ff @(posedge engine_clk or negedge rst_n) begin
+        if (!rst_n) begin
             state <= IDLE;
             pause <= '0;
             element <= '0;
             second <= 1'b0;
             busy <= 1'b0;
             done <= 1'b0;
-            finished <= 1'b0;
             bist_en <= 1'b0;
             bist_read_en <= 1'b0;
             bist_write_en <= 1'b0;
         end else begin
-            finished <= 1'b0;
             case (state)
                 IDLE: begin
                     if (start) begin
@@ -104,7 +125,6 @@
                     if (pause == 2'd2) begin
                         busy <= 1'b0;
                         done <= 1'b1;
-                        finished <= 1'b1;
                         state <= IDLE;
                     end
                 end
@@ -118,7 +138,7 @@
     // ADDRESS AND DATA
     logic pattern;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge engine_clk) begin
         if (state == IDLE) begin
             address <= 8'd0;
         end else if (state == MARCH && element != 3'd6) begin
@@ -141,7 +161,7 @@
     logic [1:0] checking;
     logic [1:0] expected;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge engine_clk or negedge rst_n) begin
         if (!rst_n) begin
             checking <= '0;
             fail <= '0;
@@ -159,7 +179,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge engine_clk) begin
         expected <= {expected[0], pattern};
     end
 
diff -ru a/rtl/psum_engine.sv b/rtl/psum_engine.sv
--- a/rtl/psum_engine.sv	2026-12-21 10:28:44.316685412 +0000
+++ b/rtl/psum_engine.sv	2026-12-21 10:29:48.718708532 +0000
@@ -5,6 +5,7 @@
 ) (
     input  logic                   clk,
     input  logic                   rst_n,
+    input  logic                   test_enable,
     input  logic                   flush,
     input  logic [6:0]             lag,
     input  logic                   framed,
@@ -96,11 +97,41 @@
         count[0] <= next_count;
         slot[3:1] <= slot[2:0];
         beam[3:1] <= beam[2:0];
-        count[2:1] <= count[1:0];
         emit[3:1] <= emit[2:0];
         clip[2:1] <= clip[1:0];
     end
 
+    // COUNT STAGES
+    // count[0] changes only at a start, so count[k] is clocked only at the
+    // edge that ends the k-th cycle after one, and holds otherwise.
+    logic [2:1] count_load;
+    logic [2:1] count_clk;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            count_load <= '0;
+        end else begin
+            count_load <= {count_load[1], start};
+        end
+    end
+
+    for (genvar k = 1; k <= 2; k++) begin : g_count
+        logic [7:0] stage_count;
+
+        clock_gate u_gate (
+            .clk         (clk),
+            .enable      (count_load[k]),
+            .test_enable (test_enable),
+            .gated_clk   (count_clk[k])
+        );
+
+        always_ff @(posedge count_clk[k]) begin
+            stage_count <= count[k-1];
+        end
+
+        assign count[k] = stage_count;
+    end
+
     // Tap j of sample n is d[n-j], which counts as zero before the restart.
     logic [DEPTH-1:1] older_valid;
 
@@ -140,8 +171,29 @@
     // LANE WINDOWS
     // With framed set, tap k of the correlation counts only while k + lag <=
     // 127, which keeps the data before the preamble out of the sum. The mask
-    // is loaded one slot ahead, as the coefficients are.
-    always_ff @(posedge clk) begin
+    // is loaded one slot ahead, as the coefficients are. With framed clear
+    // every mask is all ones, so the masks are clocked only while framed is
+    // set, in the cycle after it was set (which loads the ones once it clears)
+    // and after a reset.
+    logic window_reload;
+    logic window_clk;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            window_reload <= 1'b1;
+        end else begin
+            window_reload <= framed;
+        end
+    end
+
+    clock_gate u_window_gate (
+        .clk         (clk),
+        .enable      (framed | window_reload),
+        .test_enable (test_enable),
+        .gated_clk   (window_clk)
+    );
+
+    always_ff @(posedge window_clk) begin
         for (int lane = 0; lane < LANES; lane++) begin
             int group;
             int half;
@@ -193,13 +245,20 @@
         end
     end
 
+    // A read whose word the adders replace by zero (n < 16, n < 32 with four
+    // lanes) is left out. Its own compare of the next count decides it, a
+    // cycle ahead, apart from stored_unwritten, which selects the zero.
+    logic next_written;
+
+    assign next_written = PAIRED ? (next_count[7:5] != 3'd0) : (next_count[7:4] != 4'd0);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ram0_read_en <= 1'b0;
             ram1_read_en <= 1'b0;
         end else begin
-            ram0_read_en <= next_active & read0_next;
-            ram1_read_en <= next_active & read1_next;
+            ram0_read_en <= next_active & read0_next & next_written;
+            ram1_read_en <= next_active & read1_next & next_written;
         end
     end
 
diff -ru a/rtl/subarray_corr.sv b/rtl/subarray_corr.sv
--- a/rtl/subarray_corr.sv	2026-12-21 10:28:44.317004980 +0000
+++ b/rtl/subarray_corr.sv	2026-12-21 10:29:29.690987390 +0000
@@ -144,22 +144,27 @@
     end
 
     warmup_ctrl u_warmup (
-        .clk     (clk),
-        .rst_n   (rst_n),
-        .restart (restart),
-        .advance (accept),
-        .beam    (sample_beam),
-        .count   (count)
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .test_enable (test_enable),
+        .may_load    (sample_valid | cfg_valid | mbist_finished),
+        .restart     (restart),
+        .advance     (accept),
+        .beam        (sample_beam),
+        .count       (count)
     );
 
     // DEROTATOR
     logic [31:0] derotated;
 
     derotator u_derotator (
-        .clk       (clk),
-        .sample    (sample_iq),
-        .phasor    (sample_phasor),
-        .derotated (derotated)
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .test_enable (test_enable),
+        .in_valid    (sample_valid),
+        .sample      (sample_iq),
+        .phasor      (sample_phasor),
+        .derotated   (derotated)
     );
 
     // LAG LINE
@@ -170,6 +175,7 @@
     logic [31:0] lag_write_data;
     logic [31:0] lag_read_out;
     logic [31:0] lag_read_data;
+    logic        aligned_load;
     logic        aligned_valid;
     logic [1:0]  aligned_beam;
     logic [7:0]  aligned_count;
@@ -179,8 +185,10 @@
     lag_line u_lag_line (
         .clk         (clk),
         .rst_n       (rst_n),
+        .test_enable (test_enable),
         .flush       (flush),
         .lag         (lag),
+        .in_sample   (sample_valid),
         .in_valid    (accept),
         .in_beam     (sample_beam),
         .in_count    (count),
@@ -191,6 +199,7 @@
         .write_en    (lag_write_en),
         .write_addr  (lag_write_addr),
         .write_data  (lag_write_data),
+        .out_load    (aligned_load),
         .out_valid   (aligned_valid),
         .out_beam    (aligned_beam),
         .out_count   (aligned_count),
@@ -210,6 +219,7 @@
     mbist_engine u_mbist (
         .clk             (clk),
         .rst_n           (rst_n),
+        .test_enable     (test_enable),
         .start           (start_request),
         .read_data       ({psum1_read_data, psum0_read_data, lag_read_data}),
         .bist_en         (bist_en),
@@ -287,8 +297,22 @@
         .bist_write_data (bist_write_data)
     );
 
-    always_ff @(posedge clk) begin
+    // The lag read data is taken with the aligned pair, and in every cycle of
+    // a memory test, whose engine compares through it.
+    logic lag_data_clk;
+
+    clock_gate u_lag_data_gate (
+        .clk         (clk),
+        .enable      (aligned_load | mbist_busy),
+        .test_enable (test_enable),
+        .gated_clk   (lag_data_clk)
+    );
+
+    always_ff @(posedge lag_data_clk) begin
         lag_read_data <= lag_read_out;
+    end
+
+    always_ff @(posedge clk) begin
         psum0_read_data <= psum0_read_out;
         psum1_read_data <= psum1_read_out;
     end
@@ -303,6 +327,7 @@
     diff_product u_diff_product (
         .clk         (clk),
         .rst_n       (rst_n),
+        .test_enable (test_enable),
         .flush       (flush),
         .shift       (shift),
         .in_valid    (aligned_valid),
@@ -361,6 +386,7 @@
     ) u_psum_engine (
         .clk             (clk),
         .rst_n           (rst_n),
+        .test_enable     (test_enable),
         .flush           (flush),
         .lag             (lag),
         .framed          (framed),
diff -ru a/rtl/warmup_ctrl.sv b/rtl/warmup_ctrl.sv
--- a/rtl/warmup_ctrl.sv	2026-12-21 10:28:44.316957585 +0000
+++ b/rtl/warmup_ctrl.sv	2026-12-21 10:29:14.654638667 +0000
@@ -2,6 +2,8 @@
 module warmup_ctrl (
     input  logic       clk,
     input  logic       rst_n,
+    input  logic       test_enable,
+    input  logic       may_load,        // a sample, a cfg write or the end of a memory test
     input  logic       restart,
     input  logic       advance,
     input  logic [1:0] beam,
@@ -20,7 +22,20 @@
     assign low_next = count[5:0] + 6'd1;
     assign high_next = (&count[5:0] && count[7:6] != 2'd3) ? count[7:6] + 2'd1 : count[7:6];
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    // The counts change only with an accepted sample or a restart. An accepted
+    // sample needs a valid input register and a restart a cfg write or the end
+    // of a memory test; may_load ORs these three registers. The load
+    // conditions behind the gate stay as they were.
+    logic count_clk;
+
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (may_load),
+        .test_enable (test_enable),
+        .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk or negedge rst_n) begin
         if (!rst_n) begin
             counts <= '0;
         end else begin
