source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count 4

# The partitions are timed by the views of the framed partition.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
  read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $corner_srams $corner].lib
}
read_liberty -corner slow $::env(PART_LIB_SLOW)
read_liberty -corner fast $::env(PART_LIB_FAST)
read_db $::env(FRAMED_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# ECO
# FRAMED, FRAME and the frame gate go in by the generated edit list. The gate
# on the loop's update enable and the read-back and forwarding terms are sized
# beside the registers that they feed and stay as placed.
set framed_stage 11_framed
set framed_top_layer TopMetal1
set framed_sized {framed_take framed_read_* framed_cfg_wdata_7 framed_in_*}
set framed_nets {framed* u_reg_file.fram* u_track_loop.gate* u_track_loop.previous_beam*}
source flow/common/framed_eco.tcl
