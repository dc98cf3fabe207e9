source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set_thread_count 4

read_kit_corners {slow fast} [list $sram_master]
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments
connect_kit_supplies
file mkdir $out/reports

# GLOBAL ROUTE
# An overflow stops the flow here: detailed routing only starts from a clean route.
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt
estimate_parasitics -global_routing
puts "GRT routed wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

# REPAIR
# Setup reads worse on global routes than on the placement, so repair here takes
# what the routes add before the cells are fixed for detailed routing.
repair_design
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] && $::env(GRT_SETUP_MARGIN) ne "" ? $::env(GRT_SETUP_MARGIN) : 0.02}]
repair_timing -setup -setup_margin $setup_margin
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne "" ? $::env(HOLD_MARGIN) : 0.1}]
repair_timing -hold -hold_margin $hold_margin

# POWER RECOVERY
# Where a margin is given, setup slack above it goes to smaller cells and fewer
# repeaters, and hold is repaired again behind it.
if {[info exists ::env(RECOVER_POWER_MARGIN)] && $::env(RECOVER_POWER_MARGIN) ne ""} {
  repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_MARGIN)
  repair_timing -hold -hold_margin $hold_margin
}
source flow/subarray_corr/lane_band.tcl
puts "GRT tap registers moved into the lane band: [keep_taps_in_lane_band]"
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
connect_kit_supplies

# DECAP
# About 40 pF, at 26 fF for decap_8 and 13 fF for decap_4 from the gate area of
# their transistors.
# Decap goes in before detailed routing, where the router sees it. Placed after
# routing it breaks Metal1 spacing (M1.b) against the wires.
analyze_power_grid -net VDD
insert_decap -target_cap 40 -cells {sg13g2_decap_8 0.026 sg13g2_decap_4 0.013}
connect_kit_supplies
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_drv.rpt
report_design_area
set wns [worst_slack -max]
puts "GRT wns_ns [format %.3f $wns] tns_ns [format %.3f [total_negative_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

write_db $out/5_1_grt.odb
write_def $out/5_1_grt.def

# Detailed routing starts only with timing nearly met.
if {$wns < -0.05} {
  error "setup misses by [format %.3f [expr {-$wns}]] ns on global routes"
}
