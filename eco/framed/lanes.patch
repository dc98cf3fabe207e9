diff -ruN a/scripts/lanes.sh b/scripts/lanes.sh
--- a/scripts/lanes.sh	2026-12-20 23:39:15.586468102 +0000
+++ b/scripts/lanes.sh	2026-12-20 23:39:15.594638333 +0000
@@ -5,7 +5,7 @@
 set -u
 root=$(cd "$(dirname "$0")/.." && pwd)
 out=${LANES_OUT:-$root/build/lanes}
-tests="workload lag_limits reset_warmup reconfigure memory_test clip_peak overrun first_cycle"
+tests="workload lag_limits reset_warmup reconfigure memory_test clip_peak overrun first_cycle window"
 sram_model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 status=0
 
