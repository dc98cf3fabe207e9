source flow/common/sg13g2.tcl
set design $::env(CHECK_DESIGN)
set spef $::env(CHECK_SPEF)
set margin $::env(CHECK_MARGIN)

# The routed database at the fast corner in the functional mode, with the
# parasitics that sign-off extracted.
foreach file [list $design $spef] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    puts "CHECK SRAM HOLD FAIL: 1"
    exit 1
  }
}
read_kit fast [list $sram_master]
read_db $design
set ::clock_tree_built 1
read_sdc constraints/subarray_corr.sdc
read_sdc constraints/subarray_corr_func.sdc
read_spef $spef

set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set timed 0
set short {}
set worst {}
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} continue
  incr timed
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
  if {$slack < $margin} {
    lappend short [list $slack [get_full_name $pin]]
  }
}
if {$timed == 0} {
  puts "FAIL no SRAM input is timed for hold"
  puts "CHECK SRAM HOLD FAIL: 1"
  exit 1
}
foreach entry [lrange [lsort -real -index 0 $short] 0 4] {
  puts [format "     %s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $short]} {
  puts "FAIL [llength $short] of $timed SRAM inputs under $margin ns of hold at the fast corner"
  puts "CHECK SRAM HOLD FAIL: 1"
  exit 1
}
puts [format "ok   worst SRAM input %s at %.3f ns" [lindex $worst 1] [lindex $worst 0]]
puts "ok   $timed SRAM inputs with $margin ns of hold or more at the fast corner"
puts "CHECK SRAM HOLD PASS"
