set stage_in 7_grt
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1

# DETAILED ROUTE
# TopMetal1 stays outside the partitions by the obstructions of the floorplan.
set route_args [list -output_drc $out/reports/route_drc.rpt -or_seed 1 \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The router cures what it can with jumpers; anything left gets diodes and a
# second pass of the router.
set antennas [check_antennas -report_file $out/reports/route_antenna.rpt]
if {$antennas} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_placement
    connect_kit_supplies
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $out/reports/route_antenna.rpt]
}
puts "ROUTE antenna violations $antennas"

write_db $out/8_route.odb
