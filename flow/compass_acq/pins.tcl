set stage_in 1_floorplan
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc box_um {inst} {
    set box [[[ord::get_db_block] findInst $inst] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}
set die [[$block getDieArea] yMax]
set die_w [um [[$block getDieArea] xMax]]
lassign [box_um u_subarray1] - - spine_x0 channel_y0
lassign [box_um u_subarray0] - channel_y1
lassign [box_um u_subarray3] spine_x1
set channel_mid [expr {($channel_y0 + $channel_y1) / 2}]

# FRONT END AND STREAM
# The buses cross the channels, so their pins spread along the edge on both sides of
# each channel mouth. The span gives each pin about four tracks.
proc mouth {count} {
    set span [expr {$count * 4 * 0.42 / 2}]
    return "[expr {$::channel_mid - $span}]-[expr {$::channel_mid + $span}]"
}
set fe_ports [get_ports fe_*]
set dm_ports [get_ports dm_*]
set_io_pin_constraint -pin_names $fe_ports -region left:[mouth [llength $fe_ports]]
set_io_pin_constraint -pin_names $dm_ports -region right:[mouth [llength $dm_ports]]

# SOUTH EDGE
# The clock pin sits at the spine's west end, which shortens the early branch that
# clocks the fe_bsel launch registers in the west pocket.
place_pin -pin_name clk -layer Metal4 -location [list [expr {$spine_x0 + 40.0}] 0] -force_to_die_boundary
set south_ports [get_ports {rp_* tp_* rp_clk tp_tck rst_n rp_rst_n tp_trst_n}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$spine_x0 + 60.0}]-[expr {$spine_x1 - 20.0}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

save_stage 2_pins
