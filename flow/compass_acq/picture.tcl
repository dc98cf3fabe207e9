source [file join [file dirname [info script]] .. common sg13g2.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

# The picture is of the cells, so the grid's wires are dropped from this session.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution 2.2 $::env(PICTURE_PNG)
