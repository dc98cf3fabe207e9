# EDIT PRIMITIVES
# The edit list names cells and nets as the database does. Every net whose pins
# change is kept for rerouting, and a net left without pins is deleted.
set ::touched {}

# The database keeps the brackets of a name escaped, as the netlist's escaped
# names arrive. New names follow, or the DEF and the netlist read them as bus bits.
proc eco_name {name} {
  regsub -all {\\} $name {} plain
  regsub -all {[][]} $plain {\\&} escaped
  return $escaped
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [eco_name $name]]
  }
  return $net
}

proc eco_inst {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell [eco_name $name]]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  lappend ::touched $net_name
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# EDITS
# Fill comes out so that the new cells find room; the standing cells are locked,
# so that detailed placement moves only the new ones.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
source $::env(FRAMED_EDITS)
connect_kit_supplies
detailed_placement

# REPAIR OF THE NEW NETS
# Every standing cell and net is held, so that buffering and sizing reach only
# the new logic and the nets that the edits created.
set standing {}
foreach name $locked {
  if {[$block findInst $name] ne "NULL"} {
    lappend standing $name
  }
}
set_dont_touch [get_cells $standing]
set_dont_touch [get_cells $framed_sized]
set new_nets {}
foreach net [$block getNets] {
  foreach pattern $framed_nets {
    if {[string match $pattern [$net getName]]} {
      lappend new_nets [$net getName]
      break
    }
  }
}
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $new_nets]
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
detailed_placement
unset_dont_touch [get_cells $standing]
unset_dont_touch [get_cells $framed_sized]
unset_dont_touch [get_nets *]
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]]} {
    lappend ::touched [$net getName]
  }
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set rerouted 0
foreach name [lsort -unique $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "FRAMED nets rerouted $rerouted"
global_route -end_incremental

set route_args [list -or_seed 1 -bottom_routing_layer Metal1 -top_routing_layer $framed_top_layer -verbose 1]
detailed_route -output_drc $out/reports/framed_drc.rpt {*}$route_args

# REPAIR ON THE ROUTED WIRES
# The estimate before routing reads the new logic faster than it is once routed.
# Up to two more rounds on the extracted wires size and buffer the new cells again,
# with the standing cells held and locked as before, and reroute the nets that they
# changed.
tool_hook extract
puts "FRAMED routed wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
for {set round 2} {$round <= 3 && ([worst_slack -max] < 0.35 || [worst_slack -min] < 0)} {incr round} {
  set masters {}
  set nets_before {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  # The gates sized by hand are free here: the routed wires now show their load.
  set_dont_touch [get_cells $standing]
  set_dont_touch [get_nets *]
  set round_nets $new_nets
  foreach net [$block getNets] {
    if {![dict exists $before [$net getName]]} {
      lappend round_nets [$net getName]
    }
  }
  unset_dont_touch [get_nets [lsort -unique $round_nets]]
  # The router's extraction reads these paths 0.3 to 0.4 ns faster than sign-off's.
  repair_timing -setup -setup_margin 0.35 -skip_pin_swap
  repair_timing -hold -hold_margin 0.02 -skip_pin_swap
  detailed_placement
  unset_dont_touch [get_cells $standing]
  unset_dont_touch [get_nets *]
  set rerouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "FRAMED round $round nets rerouted $rerouted"
  global_route -end_incremental
  detailed_route -output_drc $out/reports/framed_drc_round$round.rpt {*}$route_args
  tool_hook extract
  puts "FRAMED round $round wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
}

# ANTENNAS
# Rerouted nets can break the antenna rule where the router took a long Metal1 or
# Metal2 run; diodes go only where the check finds one.
set antennas [check_antennas -report_file $out/reports/framed_antenna.rpt]
puts "FRAMED antenna violations $antennas"
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
  connect_kit_supplies
  detailed_route -output_drc $out/reports/framed_drc_2.rpt {*}$route_args
  puts "FRAMED antenna violations after repair [check_antennas -report_file $out/reports/framed_antenna_2.rpt]"
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_kit_supplies
check_placement -verbose

write_db $out/$framed_stage.odb
write_def $out/$framed_stage.def
write_verilog $out/$framed_stage.v

# REPORTS
tool_hook extract
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $out/reports/framed_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/reports/framed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/framed_drv.rpt
puts "FRAMED wns_ns [format %.3f [worst_slack -max]] tns_ns [format %.3f [total_negative_slack -max]] hold_ns [format %.3f [worst_slack -min]]"
