set stage_in 8_eco
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# FILL
# Plain fill cells only: decap among routed wires breaks Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_kit_supplies
check_placement -verbose
tool_hook finish

# Database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 9_final
write_verilog $out/9_final.v

# REPORTS
# Extracted with the platform's rules, for the record only.
tool_hook extract
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_drv.rpt
report_clock_skew -digits 3 > $out/reports/final_skew.rpt
report_wire_length -summary > $out/reports/final_wire.rpt
report_design_area
puts "FINAL wns_ns [format %.3f [worst_slack -max]] tns_ns [format %.3f [total_negative_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
