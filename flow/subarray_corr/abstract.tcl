source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEW_OUT)
set role $::env(VIEW_CORNER)
set_thread_count 4

# One corner a session: with several loaded, every view takes the slow corner's
# clock-to-output and hides hold at the top. The SDC has no driving cells, which
# would otherwise be counted into every arc.
read_kit $role [list $sram_master]
read_db $out/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl
tool_hook extract

write_timing_model -library_name subarray_corr_$role $views/subarray_corr_$role.lib

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/subarray_corr.lef
}
