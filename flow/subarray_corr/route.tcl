source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set_thread_count 4

read_kit_corners {slow fast} [list $sram_master]
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments

# DETAILED ROUTE
detailed_route -output_drc $out/reports/route_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# ANTENNAS
# The router cures what it can by jumpers; anything left gets diodes and a
# second pass of the router.
set antennas [check_antennas -report_file $out/reports/route_antenna.rpt]
if {$antennas} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
  connect_kit_supplies
  detailed_route -output_drc $out/reports/route_drc.rpt -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $out/reports/route_antenna.rpt]
}
puts "ROUTE antenna violations $antennas"

write_db $out/5_2_route.odb
