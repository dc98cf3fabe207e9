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

# PIN ORDER
# A smaller die moves the pins, and the pin placer then picks another order. With an
# order file each edge keeps the slots that the placer chose, and the ports take them
# in the listed order, so that the chip's routes keep their order across releases.
if {[info exists ::env(TOP_PIN_ORDER)] && $::env(TOP_PIN_ORDER) ne ""} {
    set order [dict create]
    set file [open $::env(TOP_PIN_ORDER)]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        lassign $line edge name
        dict lappend order $edge $name
    }
    close $file
    set moved 0
    dict for {edge names} $order {
        set slots {}
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pin order: no port $name"
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend slots [list $along [[$box getTechLayer] getName] $x $y \
                [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
        # Where two layers share a place the lower one counts first, as in the file.
        set slots [lsort -integer -index 0 [lsort -ascii -index 1 $slots]]
        foreach name $names slot $slots {
            lassign $slot - layer x y width height
            place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] \
                -pin_size [list [um $width] [um $height]] -force_to_die_boundary
            incr moved
        }
    }
    puts "PINS $moved pins in the order of $::env(TOP_PIN_ORDER)"
}

save_stage 2_pins
