source flow/common/sg13g2.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
read_def $::env(IMAGE_DEF)

# The picture is of the cells: the grid's wires are dropped from this session.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
