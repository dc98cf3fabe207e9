source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set sdc $::env(SDC)
set_thread_count 4

read_kit_corners {slow fast} [list $sram_master]
read_db $out/3_place.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments
estimate_parasitics -placement

# CLOCK TREE
# Liberty limits every IHP cell to a fanout of 8, clock cells too, so the leaf
# clusters stop at 8 sinks. The skew bound keeps the registers on port paths well
# inside the 2% of the period that the port budgets allow around the mean.
set clock_skew_limit $::env(CLOCK_SKEW)
set cts_args {-sink_clustering_size 8 -apply_ndr half}
if {[info exists ::env(CTS_LEAF_BUFFER)] && $::env(CTS_LEAF_BUFFER) ne ""} {
  lappend cts_args -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)
}

# The leaves aim at a register slew that the libraries suggest, which stops most
# clusters short of eight registers. Sign-off allows 150 ps at the typical corner.
if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} {
  lappend cts_args -max_slew $::env(CTS_MAX_SLEW)
}
tool_hook cts
clock_tree_synthesis {*}$cts_args
file mkdir $out/reports
report_cts -out_file $out/reports/cts.rpt

# The port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/reports/cts_skew.rpt

# SETUP
# A flow can aim higher where sign-off's extraction reads lower than the router's.
set setup_margin [expr {[info exists ::env(CTS_SETUP_MARGIN)] && $::env(CTS_SETUP_MARGIN) ne "" ? $::env(CTS_SETUP_MARGIN) : 0.05}]
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD
# Hold is repaired with both corners loaded. The SRAM data, address and enable
# inputs need the larger margin: 0.1 ns, since a smaller one left misses there.
estimate_parasitics -placement
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne "" ? $::env(HOLD_MARGIN) : 0.1}]
repair_timing -hold -hold_margin $hold_margin
source flow/subarray_corr/lane_band.tcl
puts "CTS tap registers moved into the lane band: [keep_taps_in_lane_band]"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_drv.rpt
report_clock_skew -digits 3 >> $out/reports/cts_skew.rpt
puts "CTS wns_ns [format %.3f [worst_slack -max]] tns_ns [format %.3f [total_negative_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

write_db $out/4_cts.odb
write_def $out/4_cts.def
