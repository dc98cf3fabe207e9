--- a/rtl/subarray_corr.sv
+++ b/rtl/subarray_corr.sv
@@ -61,10 +61,32 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // The sample and configuration words are read only in the cycle after their
+    // valid, so their registers are clocked only when the valid is at the pins.
+    logic sample_clk;
+    logic cfg_clk;
+
+    clock_gate u_sample_gate (
+        .clk         (clk),
+        .enable      (in_valid),
+        .test_enable (test_enable),
+        .gated_clk   (sample_clk)
+    );
+
+    clock_gate u_cfg_gate (
+        .clk         (clk),
+        .enable      (cfg_we),
+        .test_enable (test_enable),
+        .gated_clk   (cfg_clk)
+    );
+
+    always_ff @(posedge sample_clk) begin
         sample_beam <= in_beam;
         sample_iq <= in_iq;
         sample_phasor <= in_phasor;
+    end
+
+    always_ff @(posedge cfg_clk) begin
         cfg_address <= cfg_addr;
         cfg_data <= cfg_wdata;
     end
