--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -56,6 +56,8 @@
     );
 
     // ACCESS RULE CHECKS
+    // A simulation may clock the macro from a random state before the first
+    // reset, where a collision means nothing, so the checks start with the reset.
     logic       reading;
     logic       writing;
     logic [7:0] read_target;
@@ -63,6 +65,7 @@
     logic       access;
     logic       access_last;
     logic       bist_en_last;
+    logic       checks_armed = 1'b0;           // set by the first reset
 
     assign reading = bist_en ? bist_read_en : read_en;
     assign writing = bist_en ? bist_write_en : write_en;
@@ -78,11 +81,12 @@
         if (!rst_n) begin
             access_last <= 1'b0;
             bist_en_last <= 1'b0;
+            checks_armed <= 1'b1;
         end else begin
             access_last <= access;
             bist_en_last <= bist_en;
-            no_collision : assert (!(reading && writing && read_target == write_target));
-            no_access_at_bist_switch : assert (bist_en == bist_en_last || (!access && !access_last));
+            no_collision : assert (!checks_armed || !(reading && writing && read_target == write_target));
+            no_access_at_bist_switch : assert (!checks_armed || bist_en == bist_en_last || (!access && !access_last));
         end
     end
 
