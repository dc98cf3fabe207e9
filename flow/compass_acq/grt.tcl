set stage_in 6_cts
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports

# Metal1 joins the signal layers for pin access and the channels' short hops. Where
# cells stand its rails and pins leave little, so it is cut hard there.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_region_adjustment $spine -layer Metal1 -adjustment 0.8
foreach pocket [lsort -unique $pockets] {
    set_global_routing_region_adjustment $pocket -layer Metal1 -adjustment 0.8
}

# PARTITION ANTENNAS
# The partitions' abstract states no gate area, so the router cannot see the rule
# on nets that cross their edges. A diode goes beside each partition input and
# beside each top cell that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master "partition_diode_$::diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr ::diodes
}
foreach partition {u_subarray0 u_subarray1 u_subarray2 u_subarray3} {
    set inst [$block findInst $partition]
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "no pin shape for $partition/[[$iterm getMTerm] getName]" }
            # Beside the pin, just outside the rows' 10 um keep-out.
            set x [expr {$x < $center_x ? $x - 12.0 * $dbu : $x + 12.0 * $dbu}]
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$load eq $iterm || ![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
                add_diode $net {*}[$cell getLocation]
            }
        }
    }
}
puts "GRT partition diodes $diodes"
connect_kit_supplies
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# An overflow stops the flow here: detailed routing only starts from a clean route.
set congestion_report $out/reports/grt_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report
estimate_parasitics -global_routing
puts "GRT routed wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

# REPAIR
# A faster grade asks for more margin and more rounds (GRT_SETUP_MARGIN,
# GRT_REPAIR_ROUNDS), since each new global route can lengthen a repaired net.
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] && $::env(GRT_SETUP_MARGIN) ne "" ? $::env(GRT_SETUP_MARGIN) : 0.02}]
set repair_rounds [expr {[info exists ::env(GRT_REPAIR_ROUNDS)] && $::env(GRT_REPAIR_ROUNDS) ne "" ? $::env(GRT_REPAIR_ROUNDS) : 1}]

# A minimum cell on a long read-mux or write-decode net passes the library's slew
# limit on these estimates, yet at sign-off's slow corner it reached a 1.5 ns slew
# and took 0.2 to 0.3 ns more than estimated. With GRT_MAX_SLEW set, repair holds
# every signal net to that slew instead.
if {[info exists ::env(GRT_MAX_SLEW)] && $::env(GRT_MAX_SLEW) ne ""} {
  set_max_transition $::env(GRT_MAX_SLEW) [current_design]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $congestion_report

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
connect_kit_supplies
global_route -congestion_iterations 100 -congestion_report_file $congestion_report

# SECOND REPAIR
# The diodes and the new routes can leave a long read-mux net with a weak driver
# short of setup (one such path lost 0.15 ns here), so setup is repaired once more
# on the final global routes.
# With GRT_REPAIR_ROUNDS set, each round routes only the nets that its repair
# touched, and the routes that the last round checked are the ones that detailed
# routing follows. A full global route after a repair routes every net anew, and a
# long read-mux net lost 0.6 ns that way.
if {[info exists ::env(GRT_REPAIR_ROUNDS)] && $::env(GRT_REPAIR_ROUNDS) ne ""} {
  for {set round 0} {$round <= $repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    puts "GRT round $round wns_ns [format %.3f [worst_slack -max]]"
    if {[worst_slack -max] >= $setup_margin || $round == $repair_rounds} break
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement -verbose
    connect_kit_supplies
    global_route -end_incremental -congestion_report_file $congestion_report
  }
  write_guides $out/reports/grt.guide
} else {
  for {set round 0} {$round < $repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    if {[worst_slack -max] >= $setup_margin} break
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement -verbose
    connect_kit_supplies
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report
  }
  global_route -congestion_iterations 100 -congestion_report_file $congestion_report -guide_file $out/reports/grt.guide
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_drv.rpt
report_design_area
set wns [worst_slack -max]
puts "GRT wns_ns [format %.3f $wns] tns_ns [format %.3f [total_negative_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

save_stage 7_grt

# Detailed routing starts only with timing nearly met.
if {$wns < -0.05} {
    error "setup misses by [format %.3f [expr {-$wns}]] ns on global routes"
}
