source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set_thread_count 4

read_kit_corners {slow fast} [list $sram_master]
read_db $::env(FRAMED_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_kit_layer_adjustments
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ECO
# The window logic goes in by the generated edit list. Its tap gates are sized
# for the lane adders and stay as placed.
set framed_stage 6_framed
set framed_top_layer Metal5
set framed_sized {framed_gate_* framed_valid_* framed_data_* framed_tap0_*}
set framed_nets {framed* u_psum_engine.window*}
source flow/common/framed_eco.tcl
