set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Crowded Metal2 slows detailed routing most, so its capacity is cut hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# CHANNELS
# The channels between each column's partitions have no rails, vias or cells outside
# the pockets, so the buses that cross them get every track.
set routing_block [ord::get_db_block]
set routing_dbu [$routing_block getDbUnitsPerMicron]
set south [[$routing_block findInst u_subarray1] getBBox]
set north [[$routing_block findInst u_subarray0] getBBox]
set east [[$routing_block findInst u_subarray3] getBBox]
set channel_y0 [expr {[$south yMax] / double($routing_dbu)}]
set channel_y1 [expr {[$north yMin] / double($routing_dbu)}]
set die_w [expr {[[$routing_block getDieArea] xMax] / double($routing_dbu)}]
foreach {x0 x1} [list 0 [expr {[$south xMax] / double($routing_dbu)}] [expr {[$east xMin] / double($routing_dbu)}] $die_w] {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_region_adjustment [list $x0 $channel_y0 $x1 $channel_y1] -layer $layer -adjustment 0.0
    }
}
