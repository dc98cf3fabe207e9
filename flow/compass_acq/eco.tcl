set stage_in 8_route
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
source flow/common/signoff_parasitics.tcl

# SLEW AND LOAD ON THE ROUTED WIRES
# The repair before routing sees estimated wires. A routed net can detour far
# from its estimate (one 166 um net came out 1,486 um long, with a 3.2 ns slew
# at sign-off's slow corner), and a long hop driven by a flop can pass its load
# limit only at sign-off's slow capacitance. Each net over a slew or capacitance
# limit at either corner gets a strong buffer beside its driver, so that the
# buffer drives the routed wire.
proc drive_faults {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

read_signoff_parasitics $out/eco_parasitics {slow fast}

# SETUP
# With ECO_SETUP_MARGIN set, as a faster grade sets it, the routed database is
# repaired once more on sign-off's parasitics. Cells that the repair adds or
# resizes are placed again, and their nets are routed anew below.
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

# DELAY CELLS ON SETUP MISSES
# Hold repair runs in every round at global route on estimated wires, and it can
# stack delay cells on a path that the routed wires no longer need (on the 1.5 top,
# up to four on an fe_ input with 0.4 ns of hold to spare at the fast corner, and
# 0.24 ns short of setup). With ECO_HOLD_TRIM set, each delay cell on a path short
# of that setup slack steps down to a faster cell, as long as every hold path
# through it keeps that slack too. The cells only shrink, so they keep their places.
set faster_cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
if {[info exists ::env(ECO_HOLD_TRIM)] && $::env(ECO_HOLD_TRIM) ne ""} {
  set trim_margin $::env(ECO_HOLD_TRIM)
  puts "ECO hold trim before wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
  set trimmed {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $trim_margin -sort_by_slack] {
    set end_pin [$path_end pin]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {[dict exists $faster_cell [get_name [$inst cell]]]} {
        lappend cells [list $inst $pin]
      }
    }
    foreach entry $cells {
      lassign $entry inst pin
      while {[get_property $end_pin slack_max] < $trim_margin} {
        set master [get_name [$inst cell]]
        if {![dict exists $faster_cell $master]} break
        replace_cell [get_full_name $inst] [dict get $faster_cell $master]
        if {[get_property $pin slack_min] < $trim_margin} {
          replace_cell [get_full_name $inst] $master
          break
        }
        lappend trimmed [get_full_name $inst]
      }
    }
  }
  foreach name [lsort -unique $trimmed] {
    lappend repaired [$block findInst $name]
  }
  puts "ECO hold trim cells: [llength [lsort -unique $trimmed]] ([lsort -unique $trimmed])"
  puts "ECO hold trim after wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
}

# ANTENNAS
# The router's own check credits a gate with the driver's diffusion even where only
# a higher metal joins them, so a long Metal1 island on a gate passes it. The open
# tool's check does not, as sign-off's does not. With ECO_ANTENNA_CHECK set, the
# routed DEF is checked by the open tool and each gate it names gets a diode beside it.
proc open_antenna_pins {def report} {
  global tech_lef cell_lef kit_dir sram_master
  set ::env(ANTENNA_TECH_LEF) $tech_lef
  set ::env(ANTENNA_LEFS) [list $cell_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef $::env(PART_LEF)]
  set ::env(ANTENNA_DEF) $def
  set ::env(ANTENNA_REPORT) $report
  file delete $report
  exec openroad -no_splash -no_init -threads 4 -exit flow/common/antenna_check.tcl > $report.log 2>@1
  if {![file exists $report]} {
    error "the open tool wrote no antenna report, see $report.log"
  }
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set net [string map {\\ ""} $net]
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return [lsort -unique $pins]
}

set antenna_pins {}
if {[info exists ::env(ECO_ANTENNA_CHECK)] && $::env(ECO_ANTENNA_CHECK) eq "1"} {
  write_def $out/reports/eco_antenna_in.def
  set antenna_pins [open_antenna_pins $out/reports/eco_antenna_in.def $out/reports/eco_open_antenna_before.rpt]
  puts "ECO open-tool antenna violations before: [llength $antenna_pins] ($antenna_pins)"
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach entry $antenna_pins {
  lassign $entry net_name pin_name
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set gate [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$gate eq "NULL" || $net eq "NULL"} {
    error "antenna pin $pin_name on $net_name is not in the database"
  }
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_[llength $diodes]"]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
  lappend repaired $diode
}
if {[llength $diodes]} {
  connect_kit_supplies
}

set nets [drive_faults $out/reports/eco_drv_before.rpt]
puts "ECO nets over a slew or load limit: [llength $nets] ($nets)"

# A round that finds no fault leaves the layout as it is.
if {[llength $nets] || [llength $repaired]} {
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
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name drive -net_name drive]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    $buffer_inst setLocation {*}[$driver_inst getLocation]
    lappend touched $name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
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
  detailed_route -output_drc $out/reports/eco_drc.rpt -or_seed 1 \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
  set antennas [check_antennas -report_file $out/reports/eco_antenna.rpt]
  puts "ECO antenna violations $antennas"
}
if {[info exists ::env(ECO_ANTENNA_CHECK)] && $::env(ECO_ANTENNA_CHECK) eq "1"} {
  write_def $out/reports/eco_antenna_out.def
  set left [open_antenna_pins $out/reports/eco_antenna_out.def $out/reports/eco_open_antenna_after.rpt]
  puts "ECO open-tool antenna violations after: [llength $left] ($left)"
}

save_stage 8_eco

# REPORTS
# Extraction comes after the database is written, since it drops the router's
# patches.
read_signoff_parasitics $out/eco_parasitics {slow fast}
set left [drive_faults $out/reports/eco_drv_after.rpt]
puts "ECO nets left over a limit: [llength $left]"
puts "ECO wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
