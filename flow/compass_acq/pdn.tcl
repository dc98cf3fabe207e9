set stage_in 2_pins
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {inst} {
    set box [[$::block findInst $inst] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set die_w [um [[$block getDieArea] xMax]]
set die_h [um [[$block getDieArea] yMax]]
lassign [box_um u_subarray1] - - spine_x0 channel_y0
lassign [box_um u_subarray0] - channel_y1
lassign [box_um u_subarray3] spine_x1

# SIZES
# The peak power is an estimate until a workload run exists. Each partition draws
# about 134 mW at the typical corner with 30% input activity (its placed run), and
# the top's own cells 73 mW at placement with the same activity, plus some 25 mW for
# its clock tree: about 0.64 W. At 1.25 times that, each rail carries 0.67 A.
# Limits are 70% of the technology LEF's DCCURRENTDENSITY: TopMetal2 11.2 mA/um,
# TopMetal1 10.5 mA/um, TopVia2 7 mA and TopVia1 0.98 mA a cut. The top may drop
# 1.1% at the workload's power, which is 1.375% (16.5 mV) at 1.25 times.
#
# Ring: a W/2 tap is taken to carry half a rail (335 mA), split both ways, so the
# ring needs 15 um of TopMetal2. It is 30 um wide, which also carries the west and
# east sides' share: the kit wants slits in TopMetal1 and TopMetal2 wider than that
# (Slt.c).
# Spine: each half carries up to half a rail down TopMetal1 to loads spread along
# 1,300 um, so the drop is I x 0.021 ohm/sq x 1300 / (2 W). Twenty straps of 22 um a
# rail (W = 440 um) keep it to 10.3 mV and take 61% of the spine's TopMetal1, which
# leaves room for signals under the layer's 70% density. The outermost straps stand
# 2 um inside the spine's edges, where the partitions' interface buffers crowd, so
# that the 40 um of rows between a RAM and the spine's edge hold a strap of each
# rail.
# Straps: TopMetal2 pairs of 30 um at a 100 um pitch (60% of the layer), the widest
# without slits, carry a partition's 140 mA over thirteen straps a rail, 0.9 mV from
# both ends.
# Pockets: TopMetal1 pairs of 10 um, spread at most 100 um apart from one end of
# each pocket to the other, join the pocket rails to the TopMetal2 straps over the
# channel.
# A static analysis of the routed top put the largest share of the drop on the
# spine's straps and on the ring between a tap and the spine's corners, so the
# spine straps were widened from 20 um.
set ring_width 30.0
set ring_spacing 5.0
set ring_offset 10.0
set spine_width 22.0
set spine_straps 20
set strap_width 30.0
set strap_spacing 10.0
set strap_pitch 100.0
set pocket_width 10.0
set tap_length 30.0

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_capture_ram.*} -pin_pattern {^VDD!$|^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_capture_ram.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

set spine_edge [expr {$spine_width / 2 + 2.0}]
set spine_step [expr {floor(($spine_x1 - $spine_x0 - 2 * $spine_edge) / (2 * $spine_straps - 1) / 0.01) * 0.01}]
add_pdn_stripe -grid top -layer TopMetal1 -width $spine_width -spacing [expr {$spine_step - $spine_width}] \
    -pitch [expr {2 * $spine_step}] -offset [expr {$spine_x0 + $spine_edge - $core_x0}] \
    -number_of_straps $spine_straps -extend_to_core_ring

set channel_mid [expr {($channel_y0 + $channel_y1) / 2}]
set strap_offset [expr {fmod($channel_mid - $strap_spacing / 2 - $strap_width / 2 - $core_y0, $strap_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# POCKET STRAPS
# The pocket rails also reach the ring's west and east sides, but over 400 um of
# Metal1 that alone drops several millivolts.
set core_x1 [um [$core xMax]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $channel_y0 || [um [$box yMax]] > $channel_y1} continue
    if {[um [$box xMin]] > $core_x0 + 0.01 && [um [$box xMax]] < $core_x1 - 0.01} continue
    lappend pocket_x [list [um [$box xMin]] [um [$box xMax]]]
}
set pocket_inset 10.0
foreach pocket [lsort -unique $pocket_x] {
    lassign $pocket x0 x1
    set span [expr {$x1 - $x0 - 2 * $pocket_inset - 3 * $pocket_width}]
    set count [expr {int(ceil($span / $strap_pitch)) + 1}]
    add_pdn_stripe -grid top -layer TopMetal1 -width $pocket_width -spacing $pocket_width \
        -pitch [expr {floor($span / ($count - 1) / 0.01) * 0.01}] -offset [expr {$x0 - $core_x0 + $pocket_inset}] \
        -number_of_straps $count
}

# PARTITIONS
# Each partition's TopMetal1 straps are its supply pins; the top's TopMetal2 straps drop
# onto them through TopVia2 and nothing else.
define_pdn_grid -name partitions -macro -cells {subarray_corr} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# CAPTURE RAMS
# Their supplies run upright on Metal4, so Metal5 straps cross them and join the spine's
# TopMetal1. The straps take a fifth of the Metal5 tracks over the RAMs.
define_pdn_grid -name rams -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -halo 2
add_pdn_stripe -grid rams -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

pdngen

# The RAM grid stretches its Metal5 straps to the spine straps that overlap a RAM's
# sides, over the row ends 10 um away. There its vias to TopMetal1 break TopVia1
# cut rules against the rails' via stacks, and the straps break Metal5 spacing
# against the stacks' fill. So the straps stop 1 um past each RAM and their vias
# beyond go. The RAMs keep the spine straps that cross them, and the rails keep
# their stacks.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set removed 0
foreach ram [list [$block findInst u_capture_ram0.u_macro] [$block findInst u_capture_ram1.u_macro]] {
    set box [$ram getBBox]
    set left [expr {[$box xMin] - $dbu}]
    set right [expr {[$box xMax] + $dbu}]
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
                if {[$shape xMax] < $left - 13 * $dbu || [$shape xMin] > $right + 13 * $dbu} continue
                if {[$shape xMin] >= $left && [$shape xMax] <= $right} continue
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    if {[$via getBottomLayer] ne $metal5 || [$shape getDY] < 1.5 * $dbu} continue
                } else {
                    if {[$shape getTechLayer] ne $metal5 || [$shape getWireShapeType] ne "STRIPE"} continue
                    if {[$shape xMin] >= [$box xMax] || [$shape xMax] <= [$box xMin]} continue
                    odb::dbSBox_create $wire $metal5 [expr {max([$shape xMin], $left)}] [$shape yMin] \
                        [expr {min([$shape xMax], $right)}] [$shape yMax] STRIPE
                }
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
}
puts "grid shapes removed or cut back beside the RAMs: $removed"

# TAPS
# Six supply pins a rail on the ring's TopMetal2, at W/6, W/2 and 5W/6 of its north
# and south sides.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape getTechLayer] ne $top_layer} continue
            set y0 [um [$shape yMin]]
            set y1 [um [$shape yMax]]
            if {$y0 > $core_y0 && $y1 < $die_h - $core_y0} continue
            if {[um [$shape xMax]] - [um [$shape xMin]] < $die_w / 2} continue
            foreach fraction {1 3 5} {
                set x [expr {$die_w * $fraction / 6}]
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_layer \
                    [expr {round(($x - $tap_length / 2) * $dbu)}] [$shape yMin] \
                    [expr {round(($x + $tap_length / 2) * $dbu)}] [$shape yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

save_stage 3_pdn
