source [file join [file dirname [info script]] .. common sg13g2.tcl]
set out $::env(FLOW_OUT)
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count 4

# LIBRARIES
# Setup is judged at the slow corner and hold at the fast one. The partitions are
# timed by the views of their own placed run.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $corner_srams $corner].lib
}
read_liberty -corner slow $::env(PART_LIB_SLOW)
read_liberty -corner fast $::env(PART_LIB_FAST)

# DESIGN
if {[info exists stage_in]} {
    read_db $out/$stage_in.odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
    read_lef $::env(PART_LEF)
    read_verilog $::env(TOP_NETLIST)
    link_design compass_acq
}
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
