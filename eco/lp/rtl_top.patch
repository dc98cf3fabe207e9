--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -39,6 +39,7 @@
     logic        accept;
     logic [15:0] index_now;
     logic        arm_beam_sample;
+    logic        count_clk;
 
     assign accept = sample_valid && !test_active && (restart || spacing == 3'd0);
     assign index_now = restart ? 16'd0 : sample_count[sample_beam];
@@ -55,7 +56,14 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      (sample_valid || restart || test_active),
+        .test_enable (test_enable),
+        .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk or negedge rst_n) begin
         if (!rst_n) begin
             sample_count <= '0;
         end else if (test_active) begin
@@ -75,22 +83,37 @@
     logic [6:0]  write_index;
     logic        first_write;
     logic        second_write;
+    logic        window_clk;
 
     assign arm_beam_sample = accept && (sample_beam == beam);
     assign first_write = arm_beam_sample && (capturing || (armed && index_now == start_index));
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            complete <= 1'b0;
+            second_write <= 1'b0;
+        end else begin
+            complete <= first_write && !test_active && !arm && (write_index == 7'd127);
+            second_write <= first_write && !test_active;
+        end
+    end
+
+    // Nothing is written while the capture is neither armed nor capturing.
+    clock_gate u_window_gate (
+        .clk         (clk),
+        .enable      (arm || armed || capturing || test_active),
+        .test_enable (test_enable),
+        .gated_clk   (window_clk)
+    );
+
+    always_ff @(posedge window_clk or negedge rst_n) begin
+        if (!rst_n) begin
             armed <= 1'b0;
             capturing <= 1'b0;
-            complete <= 1'b0;
             beam <= 2'd0;
             start_index <= 16'd0;
             write_index <= 7'd0;
-            second_write <= 1'b0;
         end else begin
-            complete <= 1'b0;
-            second_write <= first_write && !test_active;
             if (test_active) begin
                 armed <= 1'b0;
                 capturing <= 1'b0;
@@ -102,7 +125,6 @@
             end else if (first_write) begin
                 armed <= 1'b0;
                 capturing <= (write_index != 7'd127);
-                complete <= (write_index == 7'd127);
                 write_index <= write_index + 7'd1;
             end
         end
--- a/rtl/capture_mbist.sv
+++ b/rtl/capture_mbist.sv
@@ -2,6 +2,7 @@
 module capture_mbist (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             test_enable,
     input  logic             start,             // functional access already blocked
     input  logic [1:0][31:0] ram_dout,
     output logic             bist_en,
@@ -47,6 +48,7 @@
     logic [2:0] element_next;
     logic       second_next;
     logic [7:0] addr_next;
+    logic       sequence_clk;
 
     assign two_ops = (element != 3'd0) && (element != 3'd5);
     assign descending = (element == 3'd3) || (element == 3'd4);
@@ -72,8 +74,24 @@
     // SEQUENCE
     // BIST_EN changes only with both enables low on the edges before and
     // after the change, as the macro requires.
+    clock_gate u_sequence_gate (
+        .clk         (clk),
+        .enable      (start || state != IDLE),
+        .test_enable (test_enable),
+        .gated_clk   (sequence_clk)
+    );
+
+    // Done is a pulse and stays on the free clock.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            done <= 1'b0;
+        end else begin
+            done <= !(state inside {IDLE, ENTER, SETTLE, MARCH, LEAVE});
+        end
+    end
+
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
+        if (!rst_n) begin
             state <= IDLE;
             element <= 3'd0;
             second <= 1'b0;
@@ -83,9 +101,7 @@
             bist_ren <= 1'b0;
             bist_addr <= 8'd0;
             bist_value <= 1'b0;
-            done <= 1'b0;
         end else begin
-            done <= 1'b0;
             case (state)
                 IDLE: begin
                     if (start) begin
@@ -126,7 +142,6 @@
                     state <= QUIET;
                 end
                 default: begin
-                    done <= 1'b1;
                     state <= IDLE;
                 end
             endcase
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -83,6 +83,7 @@
     logic signed [17:0] sum_q;
     logic signed [17:0] total_i;
     logic signed [17:0] total_q;
+    logic               sum_clk;
 
     always_comb begin
         total_i = 18'sd0;
@@ -93,7 +94,16 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // Each stage's data loads with the valid of the stage ahead of it and
+    // is only read together with its own valid.
+    clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (in_valid[0]),
+        .test_enable (test_enable),
+        .gated_clk   (sum_clk)
+    );
+
+    always_ff @(posedge sum_clk) begin
         sum_beam <= in_beam;
         sum_i <= total_i[17:2];
         sum_q <= total_q;
@@ -126,13 +136,21 @@
     logic signed [16:0] high_low_q;
     logic        [15:0] low_low_i;
     logic        [15:0] low_low_q;
+    logic               square_clk;
 
     assign high_i = sum_i[15:8];
     assign high_q = sum_q[17:10];
     assign low_i = sum_i[7:0];
     assign low_q = sum_q[9:2];
 
-    always_ff @(posedge clk) begin
+    clock_gate u_square_gate (
+        .clk         (clk),
+        .enable      (sum_valid),
+        .test_enable (test_enable),
+        .gated_clk   (square_clk)
+    );
+
+    always_ff @(posedge square_clk) begin
         square_beam <= sum_beam;
         square_i_negative <= sum_i[15];
         square_c_q <= sum_q;
@@ -160,12 +178,20 @@
     logic signed [17:0] power_c_q;
     logic [3:0][47:0]   floors;                 // 16 fraction bits
     logic [47:0]        power_floor;
+    logic               power_clk;
 
     // The sum is at most 2^31, so it is formed modulo 2^32.
     assign power_sum = (32'(high_high_i) << 16) + (32'(high_low_i) << 9) + 32'(low_low_i)
                      + (32'(high_high_q) << 16) + (32'(high_low_q) << 9) + 32'(low_low_q);
 
-    always_ff @(posedge clk) begin
+    clock_gate u_power_gate (
+        .clk         (clk),
+        .enable      (square_valid),
+        .test_enable (test_enable),
+        .gated_clk   (power_clk)
+    );
+
+    always_ff @(posedge power_clk) begin
         power_beam <= square_beam;
         power <= power_sum;
         power_floor <= floors[square_beam];
@@ -198,13 +224,21 @@
     logic [35:0]        check_scaled_high;
     logic               check_i_negative;
     logic signed [17:0] check_c_q;
+    logic               check_clk;
 
     assign compare_floor = {floor_now[47:17], floor_now[16] | ~|floor_now[47:17]};   // max(F, 1)
     assign seeds_now = seeds[power_beam];
     assign count_now = corr_count[power_beam];
     assign count_next = clearing ? 32'd0 : count_now + 32'd1;
 
-    always_ff @(posedge clk) begin
+    clock_gate u_check_gate (
+        .clk         (clk),
+        .enable      (power_valid),
+        .test_enable (test_enable),
+        .gated_clk   (check_clk)
+    );
+
+    always_ff @(posedge check_clk) begin
         check_beam <= power_beam;
         check_power <= power;
         check_floor <= floor_now;
@@ -274,9 +308,17 @@
     logic signed [48:0] floor_step;             // the new floor lies between F and its target
     // verilator lint_on UNUSEDSIGNAL
     logic [47:0]        floor_next;
+    logic               update_clk;
+
+    clock_gate u_update_gate (
+        .clk         (clk),
+        .enable      (check_valid),
+        .test_enable (test_enable),
+        .gated_clk   (update_clk)
+    );
 
     // The first seed loads P as a step of the whole difference from 0.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge update_clk) begin
         update_beam <= check_beam;
         if (check_seeds == 5'd0) begin
             update_floor <= 48'd0;
@@ -364,8 +406,16 @@
     logic [15:0]        found_index;
     logic               found_i_negative;
     logic signed [17:0] found_c_q;
+    logic               found_clk;
+
+    clock_gate u_found_gate (
+        .clk         (clk),
+        .enable      (check_valid),
+        .test_enable (test_enable),
+        .gated_clk   (found_clk)
+    );
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge found_clk) begin
         found_beam <= check_beam;
         found_power <= check_power;
         found_index <= check_index;
--- a/rtl/compass_acq.sv
+++ b/rtl/compass_acq.sv
@@ -81,6 +81,7 @@
     sample_fanout u_sample_fanout (
         .clk          (clk),
         .rst_n        (reset_n),
+        .test_enable  (tp_scan_en),
         .hold         (test_active),
         .sample_iq    (pocket_iq),
         .sample_beam  (pocket_beam),
@@ -108,6 +109,7 @@
     nco u_nco (
         .clk         (clk),
         .rst_n       (reset_n),
+        .test_enable (tp_scan_en),
         .freq_write  (freq_write),
         .rate_write  (rate_write),
         .write_value (nco_value),
@@ -588,6 +590,7 @@
     mbist_ctrl u_mbist_ctrl (
         .clk             (clk),
         .rst_n           (reset_n),
+        .test_enable     (tp_scan_en),
         .tap_request     (mbist_request),
         .tap_acknowledge (mbist_acknowledge),
         .part_start      (part_start),
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -2,6 +2,7 @@
 module mbist_ctrl (
     input  logic            clk,
     input  logic            rst_n,
+    input  logic            test_enable,
     input  logic            tap_request,        // from tp_tck
     output logic            tap_acknowledge,
     output logic            part_start,
@@ -57,8 +58,17 @@
     logic [3:0]      done_q;
     logic [3:0][2:0] fail_q;
     logic [3:0]      seen_busy;
+    logic            run_clk;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    // The status copies and the run registers are read only during a run.
+    clock_gate u_run_gate (
+        .clk         (clk),
+        .enable      (run_start || busy),
+        .test_enable (test_enable),
+        .gated_clk   (run_clk)
+    );
+
+    always_ff @(posedge run_clk or negedge rst_n) begin
         if (!rst_n) begin
             busy_q <= 4'd0;
             done_q <= 4'd0;
@@ -77,18 +87,19 @@
     logic       engine_finished;
 
     capture_mbist u_engine (
-        .clk       (clk),
-        .rst_n     (rst_n),
-        .start     (engine_start),
-        .ram_dout  (ram_dout),
-        .bist_en   (bist_en),
-        .bist_men  (bist_men),
-        .bist_wen  (bist_wen),
-        .bist_ren  (bist_ren),
-        .bist_addr (bist_addr),
-        .bist_din  (bist_din),
-        .done      (engine_done),
-        .fail      (engine_fail)
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .test_enable (test_enable),
+        .start       (engine_start),
+        .ram_dout    (ram_dout),
+        .bist_en     (bist_en),
+        .bist_men    (bist_men),
+        .bist_wen    (bist_wen),
+        .bist_ren    (bist_ren),
+        .bist_addr   (bist_addr),
+        .bist_din    (bist_din),
+        .done        (engine_done),
+        .fail        (engine_fail)
     );
 
     // RUN
@@ -103,18 +114,24 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            part_start <= 1'b0;
+            engine_start <= 1'b0;
+        end else begin
+            part_start <= run_start;
+            engine_start <= run_start;
+        end
+    end
+
+    always_ff @(posedge run_clk or negedge rst_n) begin
+        if (!rst_n) begin
             busy <= 1'b0;
             done <= 1'b0;
             fail <= 14'd0;
             finishing <= 1'b0;
-            part_start <= 1'b0;
-            engine_start <= 1'b0;
             engine_finished <= 1'b0;
             seen_busy <= 4'd0;
             test_active <= 1'b0;
         end else begin
-            part_start <= run_start;
-            engine_start <= run_start;
             if (run_start) begin
                 busy <= 1'b1;
                 done <= 1'b0;
--- a/rtl/nco.sv
+++ b/rtl/nco.sv
@@ -2,6 +2,7 @@
 module nco (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_enable,
     input  logic        freq_write,     // register writes
     input  logic        rate_write,
     input  logic [23:0] write_value,
@@ -30,6 +31,7 @@
     logic [23:0] phase_high;
     logic [8:0]  phase_low_sum;
     logic [23:0] table_phasor;
+    logic        settings_clk;
 
     // RATE TICK
     assign tick = (tick_count == 8'd255);
@@ -43,6 +45,16 @@
         end
     end
 
+    // SETTINGS GATE
+    // Fraction, frequency, rate and the high addend change only on a write,
+    // a refinement load, a tick or a loop step.
+    clock_gate u_settings_gate (
+        .clk         (clk),
+        .enable      (freq_write || rate_write || loop_load || tick || step_valid || high_due),
+        .test_enable (test_enable),
+        .gated_clk   (settings_clk)
+    );
+
     // FRACTION, FIRST CYCLE
     // The tick or a loop step adds its low half here and passes the carry and
     // its high half on, so that no add is wider than 24 bits.
@@ -50,7 +62,7 @@
     assign fraction_addend = tick ? rate : freq_step[23:0];
     assign fraction_sum = {1'b0, fraction} + {1'b0, fraction_addend};
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge settings_clk or negedge rst_n) begin
         if (!rst_n) begin
             fraction <= 24'd0;
         end else if (freq_load) begin
@@ -63,17 +75,24 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             high_due <= 1'b0;
-            high_addend <= 24'd0;
             high_carry <= 1'b0;
         end else begin
             high_due <= (tick || step_valid) && !freq_load;
-            high_addend <= tick ? {24{rate[23]}} : freq_step[47:24];
             high_carry <= fraction_sum[24];
         end
     end
 
+    // The high addend is only read in the cycle after a tick or a step.
+    always_ff @(posedge settings_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            high_addend <= 24'd0;
+        end else begin
+            high_addend <= tick ? {24{rate[23]}} : freq_step[47:24];
+        end
+    end
+
     // FREQUENCY, SECOND CYCLE
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge settings_clk or negedge rst_n) begin
         if (!rst_n) begin
             freq <= 24'd0;
         end else if (freq_write) begin
@@ -87,7 +106,7 @@
 
     // RATE
     // A tick in the cycle of a write still adds the old rate.
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge settings_clk or negedge rst_n) begin
         if (!rst_n) begin
             rate <= 24'd0;
         end else if (rate_write) begin
--- a/rtl/refine.sv
+++ b/rtl/refine.sv
@@ -37,16 +37,27 @@
     logic [2:0]  lag_index;                     // CORDIC lag m - 1
     logic [4:0]  shift;
     logic [3:0]  iteration;
+    logic        work_clk;
 
     assign refining = (state != IDLE);
 
+    // WORK GATE
+    // The sequence, the product pipeline, the CORDIC and the estimate hold
+    // outside a refinement. Their own enables stay behind the gate.
+    clock_gate u_work_gate (
+        .clk         (clk),
+        .enable      (refining || start),
+        .test_enable (test_enable),
+        .gated_clk   (work_clk)
+    );
+
     // SEQUENCE
     // Each sample takes eight cycles: one RAM read and eight products with
     // the eight samples before it, one product a cycle.
     logic last_rotation;
     logic normalize_more;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge work_clk or negedge rst_n) begin
         if (!rst_n) begin
             state <= IDLE;
             step <= 10'd0;
@@ -206,7 +217,7 @@
     logic signed [12:0]      operand_b_i;
     logic signed [12:0]      operand_b_q;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge work_clk) begin
         operand_a_i <= current_i;
         operand_a_q <= current_q;
         operand_b_i <= history_i[phase];
@@ -247,7 +258,7 @@
     logic signed [18:0]      iq_high;
     logic signed [19:0]      iq_low;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge work_clk) begin
         ii_high <= operand_a_i * b_i_high;
         ii_low <= operand_a_i * b_i_low;
         qq_high <= operand_a_q * b_q_high;
@@ -276,7 +287,7 @@
     logic signed [27:0]      product_i;
     logic signed [27:0]      product_q;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge work_clk) begin
         product_i <= (28'(ii_high) <<< 7) + 28'(ii_low) + (28'(qq_high) <<< 7) + 28'(qq_low);
         product_q <= (28'(qi_high) <<< 7) + 28'(qi_low) - (28'(iq_high) <<< 7) - 28'(iq_low);
     end
@@ -383,7 +394,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge work_clk) begin
         case (state)
             LOAD: begin
                 work_x <= head_i;
@@ -431,13 +442,19 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            angle_sum <= 19'd0;
-            f_est <= 24'd0;
             result_valid <= 1'b0;
             loop_load <= 1'b0;
         end else begin
             result_valid <= (state == FINISH) && !abort;
             loop_load <= (state == FINISH) && !abort && loop_enable;
+        end
+    end
+
+    always_ff @(posedge work_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            angle_sum <= 19'd0;
+            f_est <= 24'd0;
+        end else begin
             if (state == CLEAR) begin
                 angle_sum <= 19'd0;
             end else if (state == ROTATE && last_rotation) begin
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -61,6 +61,7 @@
     logic         forwarded;
     logic         write;
     logic         waited;
+    logic         access_clk;
 
     assign lag_valid = (access_wdata[6:0] != 7'd0) && (access_wdata[6:0] <= 7'd64);
     assign forwarded = access_write && ((access_addr == 8'h02 && lag_valid)
@@ -77,14 +78,29 @@
         end
     end
 
+    // ACCESS GATE
+    // Registers written from the port change only while an access is held.
+    clock_gate u_access_gate (
+        .clk         (clk),
+        .enable      (access_valid),
+        .test_enable (test_enable),
+        .gated_clk   (access_clk)
+    );
+
     // CONFIGURATION BUS
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cfg_we <= 1'b0;
+        end else begin
+            cfg_we <= write && forwarded;
+        end
+    end
+
+    always_ff @(posedge access_clk or negedge rst_n) begin
+        if (!rst_n) begin
             cfg_addr <= 4'd0;
             cfg_wdata <= 32'd0;
         end else begin
-            cfg_we <= write && forwarded;
             if (write && forwarded) begin
                 if (access_addr == 8'h02) begin
                     cfg_addr <= 4'd0;
@@ -101,7 +117,7 @@
     end
 
     // CONTROL REGISTERS
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge access_clk or negedge rst_n) begin
         if (!rst_n) begin
             search_enable <= 1'b0;
             capture_enable <= 1'b0;
@@ -225,6 +241,7 @@
     logic [2:0]  overrun_add;
     logic [32:0] clip_sum;
     logic [32:0] overrun_sum;
+    logic        error_clk;
 
     assign clear = write && (access_addr == 8'h0F);
     assign clip_add = 3'(clip_pulses[0]) + 3'(clip_pulses[1]) + 3'(clip_pulses[2]) + 3'(clip_pulses[3]);
@@ -232,7 +249,16 @@
     assign clip_sum = 33'(clip_count) + 33'(clip_add);
     assign overrun_sum = 33'(overrun_count) + 33'(overrun_add);
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    // The counters hold unless an error pulse or an access arrives.
+    clock_gate u_error_gate (
+        .clk         (clk),
+        .enable      (access_valid || align_error || det_ignored || drop_det || drop_loop
+                      || (|clip_pulses) || (|overrun_pulses)),
+        .test_enable (test_enable),
+        .gated_clk   (error_clk)
+    );
+
+    always_ff @(posedge error_clk or negedge rst_n) begin
         if (!rst_n) begin
             align_sticky <= 1'b0;
             det_ignored_count <= 16'd0;
--- a/rtl/sample_fanout.sv
+++ b/rtl/sample_fanout.sv
@@ -2,6 +2,7 @@
 module sample_fanout (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             test_enable,
     input  logic             hold,          // memory test running
     input  logic [3:0][23:0] sample_iq,
     input  logic [3:0][1:0]  sample_beam,
@@ -11,7 +12,18 @@
     output logic [3:0]       part_valid
 );
 
-    always_ff @(posedge clk) begin
+    // The capture takes all four words with partition 0's valid, so the
+    // registers load together whenever any partition has a sample.
+    logic sample_clk;
+
+    clock_gate u_sample_gate (
+        .clk         (clk),
+        .enable      (|sample_valid),
+        .test_enable (test_enable),
+        .gated_clk   (sample_clk)
+    );
+
+    always_ff @(posedge sample_clk) begin
         part_iq <= sample_iq;
         part_beam <= sample_beam;
     end
--- a/rtl/track_loop.sv
+++ b/rtl/track_loop.sv
@@ -45,6 +45,7 @@
     // verilator lint_on UNUSEDSIGNAL
     logic        held;
     logic        lapsed;
+    logic        hold_clk;
 
     // selected_beam takes the detection's beam on the edge that raises
     // select_valid, so a change of beam is judged against the beam before it.
@@ -65,7 +66,15 @@
     assign held = hold_active && hit_margin[15];
     assign lapsed = !count_margin[15] && count_margin[14];
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    // A restart or a lapse only clears a hold that is active.
+    clock_gate u_hold_gate (
+        .clk         (clk),
+        .enable      (hold_start || hold_active),
+        .test_enable (test_enable),
+        .gated_clk   (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk or negedge rst_n) begin
         if (!rst_n) begin
             hold_active <= 1'b0;
             hold_end <= 16'd0;
@@ -164,8 +173,16 @@
     logic signed [47:0] freq_error;
     logic signed [23:0] rate_error;
     logic               deferred;
+    logic               error_clk;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_error_gate (
+        .clk         (clk),
+        .enable      (hit_valid),
+        .test_enable (test_enable),
+        .gated_clk   (error_clk)
+    );
+
+    always_ff @(posedge error_clk or negedge rst_n) begin
         if (!rst_n) begin
             freq_error <= 48'sd0;
             rate_error <= 24'sd0;
