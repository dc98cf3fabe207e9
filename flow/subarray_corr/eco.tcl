source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set_thread_count 4

read_kit_corners {slow fast} [list $sram_master]
read_db $out/$::env(ECO_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments

source flow/common/signoff_parasitics.tcl
read_signoff_parasitics $out/eco_$::env(ECO_ROUND)_parasitics {slow fast}
set block [ord::get_db_block]

# SETUP
# A faster grade leaves less room than the gap between the router's extraction and
# sign-off's slow corner, so with ECO_SETUP_MARGIN set the routed database is
# repaired once more on sign-off's parasitics. Cells that the repair adds or resizes
# are placed again, and their nets are routed anew below.
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set repaired {}
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  puts "ECO setup before repair wns_ns [format %.3f [worst_slack -max]]"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]
        || [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend repaired $inst
    }
  }
  puts "ECO setup cells added or resized: [llength $repaired]"
}

# SRAM INPUT HOLD
# Hold into the SRAMs is held to 0.1 ns at the fast corner on sign-off's
# parasitics, and the repair before routing aims at that on estimated wires.
# Measured here as sign-off extracts, some inputs still come out short. Each input
# under 0.12 ns gets a cell in front of its pin: a buffer (about 30 ps at the fast
# corner) for a small gap, a delay cell (about 0.12 ns, 0.3 ns at the slow corner)
# for a larger one where setup has 1 ns to spare. The 20 ps over the margin cover
# the new cells' wires, which are routed after this measurement.
set hold_target 0.12
set setup_keep 0.5
set padded {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold eq "INF" || $hold >= $hold_target} continue
  set setup [get_property $pin slack_max]
  if {$setup eq "INF"} {
    set setup 100.0
  }
  if {$setup < $setup_keep} {
    puts "ECO skipped [get_full_name $pin]: hold [format %.3f $hold] ns, setup [format %.3f $setup] ns"
    continue
  }
  set cell [expr {$hold_target - $hold > 0.03 && $setup > 1.0 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
  lappend padded [list [get_full_name $pin] $cell]
}
set cells {}
foreach entry $padded {
  dict incr cells [lindex $entry 1]
}
puts "ECO SRAM inputs under $hold_target ns hold: [llength $padded] ($cells)"

# Release 1.0's flow leaves the slew and load repair out (ECO_DRIVE_FAULTS).
source flow/common/drive_faults.tcl
set faults {}
if {[info exists ::env(ECO_DRIVE_FAULTS)] && $::env(ECO_DRIVE_FAULTS) eq "1"} {
  set faults [drive_faults $out/reports/eco_$::env(ECO_ROUND)_drv_before.rpt]
}
puts "ECO nets over a slew or load limit: [llength $faults] ($faults)"

# A round that finds every input at its target and no net over a limit leaves the
# layout as it is.
if {[llength $padded] || [llength $faults] || [llength $repaired]} {
  # Cells that stand stay where they are, so that only the new buffers and the
  # cells that the setup repair changed are placed.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set touched {}
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  foreach entry $padded {
    lassign $entry name cell
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name sram_hold -net_name sram_hold]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
  foreach name $faults {
    lappend touched $name [drive_buffer $block $name]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/reports/eco_$::env(ECO_ROUND)_drc.rpt -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $out/reports/eco_$::env(ECO_ROUND)_antenna.rpt]
  puts "ECO antenna violations $antennas"
}

write_db $out/$::env(ECO_OUT).odb

# REPORTS
# Extraction comes after the database is written, since it drops the router's
# patches.
read_signoff_parasitics $out/eco_$::env(ECO_ROUND)_parasitics {slow fast}
set worst 1.0
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  set hold [get_property $pin slack_min]
  if {$hold ne "" && $hold ne "INF"} {
    set worst [expr {min($worst, $hold)}]
  }
}
puts "ECO SRAM input hold_ns [format %.3f $worst]"
if {[info exists ::env(ECO_DRIVE_FAULTS)] && $::env(ECO_DRIVE_FAULTS) eq "1"} {
  puts "ECO nets left over a limit: [llength [drive_faults $out/reports/eco_$::env(ECO_ROUND)_drv_after.rpt]]"
}
puts "ECO wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
