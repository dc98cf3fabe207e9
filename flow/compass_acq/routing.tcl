set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# CAPACITY
# A region adjustment can only take capacity away, so the layers keep all their
# tracks by default and the cuts are made where cells stand. The channels between
# each column's partitions then keep every track for the buses that cross them,
# since they have no rails or vias outside the pockets.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.0

set routing_block [ord::get_db_block]
set routing_dbu [expr {double([$routing_block getDbUnitsPerMicron])}]
set south [[$routing_block findInst u_subarray1] getBBox]
set north [[$routing_block findInst u_subarray0] getBBox]
set east [[$routing_block findInst u_subarray3] getBBox]
set core [$routing_block getCoreArea]
set channel_y0 [expr {[$south yMax] / $routing_dbu}]
set channel_y1 [expr {[$north yMin] / $routing_dbu}]
set spine [list [expr {[$south xMax] / $routing_dbu}] [expr {[$core yMin] / $routing_dbu}] \
    [expr {[$east xMin] / $routing_dbu}] [expr {[$core yMax] / $routing_dbu}]]

# Where cells stand, crowded Metal2 under the pin rows slows detailed routing most,
# so it is cut hardest. The pockets are cut less: every bus wire runs along them
# twice, from the pins to the registers and on to the spine.
foreach {layer share} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
    set_global_routing_region_adjustment $spine -layer $layer -adjustment $share
}
foreach row [$routing_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / $routing_dbu < $channel_y0 || [$box yMax] / $routing_dbu > $channel_y1} continue
    if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} continue
    lappend pockets [list [expr {[$box xMin] / $routing_dbu}] $channel_y0 [expr {[$box xMax] / $routing_dbu}] $channel_y1]
}
foreach pocket [lsort -unique $pockets] {
    foreach {layer share} {Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1} {
        set_global_routing_region_adjustment $pocket -layer $layer -adjustment $share
    }
}
