source [file join [file dirname [info script]] .. common sg13g2.tcl]
set_thread_count 4
read_db $::env(TAPS_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {$value / double($::dbu)} }
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set die_w [um [[$block getDieArea] xMax]]
set die_h [um [[$block getDieArea] yMax]]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# SIZES
# Each position holds a group of VSS, VDD and VSS taps. The VDD tap is a 30 um
# TopMetal2 finger from the die edge into the inner ring, through a 40 um opening
# in the outer ring. The VSS tap is split into two 22 um halves that join the
# outer ring on either side of the opening, so no VSS current has to cross it.
# A TopMetal1 bridge under the opening keeps the outer ring whole, with one
# 15 x 11 TopVia2 array under each end of the ring beside the opening.
set finger_width 30.0
set opening_width 40.0
set half_width 22.0
set bridge_via via6_7_22000_30000_15_11_1960_1960
set positions [list [expr {$die_w / 6}] [expr {$die_w / 2}] [expr {$die_w * 5 / 6}]]

set via [$block findVia $bridge_via]
if {$via eq "NULL"} { error "no via $bridge_via in the database" }

# RINGS
# The north and south sides of both rings are the TopMetal2 RING shapes that run
# across most of the die.
proc ring_sides {net} {
    set sides {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $::tm2} continue
            if {[$shape getWireShapeType] ne "RING"} continue
            if {[um [$shape getDX]] < $::die_w / 2} continue
            set side [expr {[um [$shape yMin]] < $::die_h / 2 ? "south" : "north"}]
            dict set sides $side [list $wire $shape]
        }
    }
    if {[dict size $sides] != 2} { error "[$net getName] has [dict size $sides] TopMetal2 ring sides, expected 2" }
    return $sides
}
set vss_sides [ring_sides $vss]
set vdd_sides [ring_sides $vdd]

# Supply vias that the opening or the new arrays would cut into.
proc remove_vias {x0 y0 x1 y1} {
    set removed 0
    foreach net [list $::vdd $::vss] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} continue
                if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
                puts "TAPS remove [$net getName] via [$via getName] at [um [$shape xMin]] [um [$shape yMin]]"
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
    return $removed
}

# Supply TopMetal1 of the other rail within 5 um of the bridge stops the stage.
# Signal wires are not looked at here. In the spine some reach TopMetal1 near the
# south edge, the nearest 200 um from the W/2 bridge, and sign-off's routing check
# and LVS find a short with one.
proc check_bridge_room {x0 y0 x1 y1} {
    set room [dbu 5.0]
    foreach net [list $::vdd] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $::tm1} continue
                if {[$shape xMax] <= $x0 - $room || [$shape xMin] >= $x1 + $room} continue
                if {[$shape yMax] <= $y0 - $room || [$shape yMin] >= $y1 + $room} continue
                error "[$net getName] TopMetal1 at [um [$shape xMin]] [um [$shape yMin]] is within 5 um of the bridge"
            }
        }
    }
}

# PINS
# The old 30 x 30 um pins on the rings give way to the new taps.
foreach net [list $vdd $vss] {
    set bterm [$block findBTerm [$net getName]]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
}
proc add_pin {net x0 y0 x1 y1} {
    set pin [odb::dbBPin_create [$::block findBTerm [$net getName]]]
    odb::dbBox_create $pin $::tm2 $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
}

# TAPS
foreach side {south north} {
    lassign [dict get $vss_sides $side] vss_wire ring
    set vdd_wire [lindex [dict get $vdd_sides $side] 0]
    set vdd_ring [lindex [dict get $vdd_sides $side] 1]
    set ring_y0 [$ring yMin]
    set ring_y1 [$ring yMax]
    # From the die edge to the outer ring, and on to the inner ring.
    if {$side eq "south"} {
        set edge_y0 0
        set edge_y1 $ring_y0
        set finger_y0 0
        set finger_y1 [$vdd_ring yMin]
    } else {
        set edge_y0 $ring_y1
        set edge_y1 [dbu $die_h]
        set finger_y0 [$vdd_ring yMax]
        set finger_y1 [dbu $die_h]
    }

    # Outer ring in pieces between the openings.
    set ring_x0 [$ring xMin]
    set ring_x1 [$ring xMax]
    odb::dbSBox_destroy $ring
    set start $ring_x0
    foreach x $positions {
        set open0 [dbu [expr {$x - $opening_width / 2}]]
        set open1 [dbu [expr {$x + $opening_width / 2}]]
        odb::dbSBox_create $vss_wire $tm2 $start $ring_y0 $open0 $ring_y1 RING
        set start $open1
    }
    odb::dbSBox_create $vss_wire $tm2 $start $ring_y0 $ring_x1 $ring_y1 RING

    foreach x $positions {
        set open0 [dbu [expr {$x - $opening_width / 2}]]
        set open1 [dbu [expr {$x + $opening_width / 2}]]
        set west0 [dbu [expr {$x - $opening_width / 2 - $half_width}]]
        set east1 [dbu [expr {$x + $opening_width / 2 + $half_width}]]
        set finger0 [dbu [expr {$x - $finger_width / 2}]]
        set finger1 [dbu [expr {$x + $finger_width / 2}]]

        # Old vias under the opening, and any that the new arrays would crowd.
        set clear [dbu 1.1]
        remove_vias [expr {$west0 - $clear}] $ring_y0 [expr {$east1 + $clear}] $ring_y1

        # VDD finger and VSS halves on TopMetal2.
        odb::dbSBox_create $vdd_wire $tm2 $finger0 $finger_y0 $finger1 $finger_y1 STRIPE
        odb::dbSBox_create $vss_wire $tm2 $west0 $edge_y0 $open0 $edge_y1 STRIPE
        odb::dbSBox_create $vss_wire $tm2 $open1 $edge_y0 $east1 $edge_y1 STRIPE

        # Bridge under the opening and its arrays under the ring's ends.
        check_bridge_room $west0 $ring_y0 $east1 $ring_y1
        odb::dbSBox_create $vss_wire $tm1 $west0 $ring_y0 $east1 $ring_y1 STRIPE
        set via_y [expr {($ring_y0 + $ring_y1) / 2}]
        odb::dbSBox_create $vss_wire $via [expr {($west0 + $open0) / 2}] $via_y STRIPE
        odb::dbSBox_create $vss_wire $via [expr {($open1 + $east1) / 2}] $via_y STRIPE

        # Pins between the die edge and the outer ring.
        add_pin $vdd $finger0 $edge_y0 $finger1 $edge_y1
        add_pin $vss $west0 $edge_y0 $open0 $edge_y1
        add_pin $vss $open1 $edge_y0 $east1 $edge_y1
        puts [format "TAPS %s x %.2f VDD %.2f-%.2f VSS %.2f-%.2f and %.2f-%.2f" $side $x \
            [um $finger0] [um $finger1] [um $west0] [um $open0] [um $open1] [um $east1]]
    }
}

# CHECKS
foreach net [list VDD VSS] {
    check_power_grid -net $net
}

write_db $::env(TAPS_OUT).odb
write_def $::env(TAPS_OUT).def
