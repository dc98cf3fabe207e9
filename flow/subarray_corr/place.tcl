source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set seed $::env(PLACE_SEED)
set_thread_count 4

read_kit slow [list $sram_master]
read_db $out/2_floorplan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set density [expr {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne "" ? $::env(PLACE_DENSITY) : 0.62}]

# FIRST PLACEMENT
# Wire length alone, to learn where the flops sit before the chains join them.
global_placement -density $density -random_seed $seed

# SCAN CHAINS
# Flops are cut by height into one slice per chain, equal in count, and each
# slice is walked east to west and back in strips about 30 um high. An even
# number of strips ends every chain on the east side, next to its pins.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set scan_inputs  [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  error "scan ports do not pair: $scan_inputs / $scan_outputs"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre_of $inst] $inst]
  }
}
set flops [lsort -integer -decreasing -index 1 $flops]
set count [llength $flops]
set strip_height [expr {30.0 * $dbu}]

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set slice [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set span [expr {[lindex $slice 0 1] - [lindex $slice end 1]}]
  set strips [expr {max(2, 2 * round($span / (2 * $strip_height)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $slice [expr {$strip * [llength $slice] / $strips}] [expr {($strip + 1) * [llength $slice] / $strips - 1}]]
    lappend order {*}[lsort -integer [expr {$strip % 2 ? "-increasing" : "-decreasing"}] -index 0 $part]
  }

  set link [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
  set position 0
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SCD] connect $link
    set link [output_net [$flop findITerm Q] "scan_chain${chain}_$position"]
    incr position
  }

  # The port leaves the constant that the RTL drives and takes the last flop.
  set port [$block findBTerm [lindex $scan_outputs $chain]]
  set constant [$port getNet]
  $port disconnect
  $port connect $link
  if {$constant ne "NULL" && [$constant getITermCount] == 1 && [$constant getBTermCount] == 0} {
    set driver [lindex [$constant getITerms] 0]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $constant
  }
  puts "PLACE scan chain $chain: [llength $order] flops"
}

# PORT BUFFERS
# Every port gets a buffer of its own, so that the top sees one cell load at each
# input and every output is driven by a cell sized for the top's wire.
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density -random_seed $seed
write_db $out/3_1_global.odb
write_def $out/3_1_global.def

# REPAIR
estimate_parasitics -placement
repair_design
source flow/subarray_corr/lane_band.tcl
puts "PLACE tap registers moved into the lane band: [keep_taps_in_lane_band]"
detailed_placement

# CHECKS
# Illegal cells or macros, a supply that does not reach every cell and SRAM, and
# gaps in the constraints stop the flow here.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
file mkdir $out/reports
check_setup -verbose > $out/reports/place_check_setup.rpt
set report [open $out/reports/place_check_setup.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  error "the constraints leave gaps:\n$gaps"
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_drv.rpt
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $out/reports/place_summary.txt w]
puts $summary "wns_ns [format %.3f [worst_slack -max]]"
puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_ns [format %.3f [worst_slack -min]]"
puts $summary "cells [llength [$block getInsts]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary

write_db $out/3_place.odb
write_def $out/3_place.def

# CONGESTION
# A global route of the placed cells, for its overflow only. Nothing is saved.
global_route -allow_congestion -congestion_report_file $out/reports/place_congestion.rpt
