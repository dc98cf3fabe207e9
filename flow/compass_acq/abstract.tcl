source flow/common/sg13g2.tcl
set views $::env(VIEW_OUT)
set role $::env(VIEW_CORNER)
set name compass_acq_$role
if {[info exists ::env(VIEW_MODE)]} {
  set name compass_acq_$::env(VIEW_MODE)_$role
}
set_thread_count 4

# One corner a session, from an SDC without driving cells, as for the partition's
# views. The partitions are timed by their own view of the same corner and mode.
read_kit $role [list RM_IHPSG13_1P_256x32_c2_bm_bist]
read_lef $::env(PART_LEF)

# ABSTRACT ONLY
# The hand-off LEF comes from the final database, with the six TopMetal2 taps a
# rail that the grid stage made the supply pins.
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(FLOW_OUT)/9_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# TIMING MODEL
# The hand-off views time the routed netlist with sign-off's parasitics of the
# corner; the flow's views time the database with the router's extraction.
if {[info exists ::env(VIEW_PART_LIB)]} {
  read_liberty $::env(VIEW_PART_LIB)
} else {
  read_liberty $::env(PART_VIEWS)/subarray_corr_$role.lib
}
if {[info exists ::env(VIEW_NETLIST)]} {
  read_verilog $::env(VIEW_NETLIST)
  link_design compass_acq
  read_spef $::env(VIEW_SPEF)
} else {
  read_db $::env(FLOW_OUT)/9_final.odb
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(VIEW_NETLIST)]} {
  source $platform_dir/setRC.tcl
  tool_hook extract
}

write_timing_model -library_name $name -cell_name compass_acq $views/$name.lib

if {$role eq "slow" && ![info exists ::env(VIEW_NETLIST)]} {
  write_abstract_lef -bloat_occupied_layers $views/compass_acq.lef
}
