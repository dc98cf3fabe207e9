source flow/common/sg13g2.tcl
set views $::env(VIEW_OUT)
set role $::env(VIEW_CORNER)
set name subarray_corr_$role
if {[info exists ::env(VIEW_MODE)]} {
  set name subarray_corr_$::env(VIEW_MODE)_$role
}
set_thread_count 4

# One corner a session: with several loaded, every view takes the slow corner's
# clock-to-output and hides hold at the top. The SDC has no driving cells, which
# would otherwise be counted into every arc.
read_kit $role [list $sram_master]

# The hand-off views time the routed netlist with sign-off's parasitics of the
# corner; the flow's views time the database with the router's extraction.
if {[info exists ::env(VIEW_NETLIST)]} {
  read_verilog $::env(VIEW_NETLIST)
  link_design subarray_corr
  read_spef $::env(VIEW_SPEF)
} else {
  read_db $::env(FLOW_OUT)/$::env(VIEW_STAGE).odb
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(VIEW_NETLIST)]} {
  source $platform_dir/setRC.tcl
  tool_hook extract
}

write_timing_model -library_name $name -cell_name subarray_corr $views/$name.lib

if {$role eq "slow" && ![info exists ::env(VIEW_NETLIST)]} {
  write_abstract_lef -bloat_occupied_layers $views/subarray_corr.lef
}
