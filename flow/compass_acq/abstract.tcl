source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEW_OUT)
set role $::env(VIEW_CORNER)
set_thread_count 4

# One corner a session, from an SDC without driving cells, as for the partition's
# views. The partitions are timed by their own view of the same corner.
read_kit $role [list RM_IHPSG13_1P_256x32_c2_bm_bist]
read_lef $::env(PART_LEF)
read_liberty $::env(PART_VIEWS)/subarray_corr_$role.lib
read_db $out/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl
tool_hook extract

write_timing_model -library_name compass_acq_$role $views/compass_acq_$role.lib

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/compass_acq.lef
}
