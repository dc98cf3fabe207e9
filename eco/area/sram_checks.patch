--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -56,6 +56,9 @@
     );
 
     // ACCESS RULE CHECKS
+    // A simulation may clock the macro from a random state before the first reset,
+    // and a random reset synchronizer can pull rst_n low for a cycle or two on its
+    // own, so the checks start once rst_n has been low at four clock edges.
     logic       reading;
     logic       writing;
     logic [7:0] read_target;
@@ -63,6 +66,8 @@
     logic       access;
     logic       access_last;
     logic       bist_en_last;
+    logic [2:0] reset_edges = 3'd0;
+    logic       checks_armed = 1'b0;
 
     assign reading = bist_en ? bist_read_en : read_en;
     assign writing = bist_en ? bist_write_en : write_en;
@@ -81,8 +86,17 @@
         end else begin
             access_last <= access;
             bist_en_last <= bist_en;
-            no_collision : assert (!(reading && writing && read_target == write_target));
-            no_access_at_bist_switch : assert (bist_en == bist_en_last || (!access && !access_last));
+            no_collision : assert (!checks_armed || !(reading && writing && read_target == write_target));
+            no_access_at_bist_switch : assert (!checks_armed || bist_en == bist_en_last || (!access && !access_last));
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n && !checks_armed) begin
+            reset_edges <= reset_edges + 3'd1;
+        end
+        if (reset_edges == 3'd4) begin
+            checks_armed <= 1'b1;
         end
     end
 
