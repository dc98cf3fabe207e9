source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set_thread_count 4

read_kit slow [list $sram_master]
read_verilog $::env(NETLIST)
link_design subarray_corr
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SCAN TWINS
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# CORE SIZE
# Cells are counted as they will be after the scan swap. The growth of 1.10 is
# measured from the scan-swapped synthesis to the routed partition (run
# part_eco_1: 457,875 to 506,011 um2) and covers the clock tree, timing repair
# and the hold cells at the SRAM inputs.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth 1.10
set utilization 0.54
# One side steps by 30.24 um, a whole number of sites (0.48 um) and of rows (3.78 um).
set step 30.24
set side [expr {sqrt(($growth * $cell_area + $sram_area) / $utilization)}]
set side [expr {round($side / $step) * $step}]
# A margin keeps rails and SRAM straps off the die edge, where they would become
# pins. It is 7 sites on the west and east and one row at the bottom, so the core
# sits on the site and row grids, and the die stays square.
set margin 3.36
set bottom 3.78
set die_side [expr {$side + 2 * $margin}]
set core [list $margin $bottom [expr {$margin + $side}] [expr {$bottom + $side}]]
puts [format "FLOORPLAN cell_area %.0f sram_area %.0f core %.2f die %.2f" $cell_area $sram_area $side $die_side]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area $core -site CoreSite
make_kit_tracks

# MACROS
# All three stand against the west edge, long side horizontal. Their pins lie on
# the bottom edge in R0, so MX turns them up.
proc sram_named {pattern} {
  set found [lsearch -all -inline -glob [lmap inst $::srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]: $found"
  }
  return [lindex $found 0]
}
set sram_height 136.97
set row 3.78
set lane_share 0.65    ;# of the height between the SRAMs, for lanes, taps and partial sums
set band_height [expr {$side - 3 * $sram_height}]
set lane_band [expr {$lane_share * $band_height}]
set psum1_y [expr {$bottom + floor(($side - $sram_height - $lane_band - $sram_height) / $row) * $row}]
set north_y [expr {$bottom + $side - $sram_height}]
place_macro -macro_name [sram_named *psum_ram0*] -location [list $margin $north_y] -orientation R0 -exact
place_macro -macro_name [sram_named *psum_ram1*] -location [list $margin $psum1_y] -orientation MX -exact
place_macro -macro_name [sram_named *lag_ram*] -location [list $margin $bottom] -orientation MX -exact
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 10 um short of every SRAM. The pin edge gets 10 um more, which leaves
# Metal2 and Metal3 room to fan out 372 pins before the first cells.
set halo 10.0
set pin_halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] / double($dbu) - $halo}]
    create_blockage -region [list $x0 [expr {$y1 - $pin_halo}] $x1 $y1]
  } else {
    set y0 [expr {[$box yMax] / double($dbu) + $halo}]
    create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $pin_halo}]]
  }
}

# PINS
# Every pin is on the east edge, which faces the spine. Groups follow the data
# from south to north: samples into the front band, configuration, clock and
# reset at mid-height, results out of the lane band, then test.
set pin_layer Metal3
set pin_pitch 1.68
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}$group
  }
  return $names
}
proc place_group {names centre} {
  set first [expr {$centre - ([llength $names] - 1) * $::pin_pitch / 2.0}]
  set first [expr {round($first / 0.42) * 0.42}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [expr {$::die_side - 0.4}] $first] -pin_size {0.8 0.2} -force_to_die_boundary
    set first [expr {$first + $::pin_pitch}]
  }
}
set front_centre [expr {($bottom + $sram_height + $psum1_y) / 2.0}]
set lane_centre  [expr {($psum1_y + $sram_height + $north_y) / 2.0}]
place_group [ports_like {in_valid in_beam* in_iq* in_phasor* in_overrun}] $front_centre
place_group [ports_like {cfg_*}] [expr {$psum1_y + $sram_height / 2.0 - 30.0}]
place_group [ports_like {clk rst_n}] [expr {$die_side / 2.0}]
place_group [ports_like {corr_*}] $lane_centre
place_group [ports_like {mbist_* scan_en test_mode scan_in* scan_out*}] [expr {$die_side - 80.0}]

# SCAN SWAP
# Every flop becomes its scan twin here, ahead of the power grid, because the
# swap is unreliable on IHP once the grid exists. The twin has two more pins, so
# the flop is rebuilt under its own name with its old connections. Chains are
# stitched after the first placement.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} continue
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set flop_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $flop_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en
  incr swapped
}
puts "FLOORPLAN scan flops $swapped"

# CLOCK GATES
# Gates that synthesis inferred come with their test enable tied low. They take
# scan_en, so that shift clocks every register. Gates of the RTL keep the test
# enable that the RTL gives them.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} continue
  $enable disconnect
  $enable connect $scan_en
  incr gates
}
puts "FLOORPLAN inferred clock gates joined to scan_en $gates"

# Ties left without a load by the step above go.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isInputSignal] && [$net getITermCount] + [$net getBTermCount] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

# POWER GRID
# The partition is fed over its TopMetal1 straps, so the drop that it owns lies in
# the rails and the via stacks under the straps. Each rail (0.44 um of Metal1,
# 0.31 ohm/um) serves one 3.78 um row and, at 1 W/mm2, draws 3.2 uA/um at 1.2 V.
# Fed from both ends, a rail drops i r L^2 / 8, which is 0.7 mV between VDD
# straps 75.6 um apart. A stack (about 2 ohm) carries 0.24 mA and adds 0.5 mV, so
# both stay under a quarter of the 6 mV (0.5%) that the partition may drop. The
# placed partition draws about 134 mW at the typical corner with 30% input
# activity, 0.25 W per mm2 of cells, so 1 W/mm2 leaves room for the clock tree
# and for dense spots.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.28 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps cross the SRAMs' Metal4 supply pins. Two 3 um straps in every
# 40 um block 16 of 95 Metal5 tracks, under the quarter that signals crossing
# the SRAMs may lose.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 2.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# ROUTING LAYERS
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
