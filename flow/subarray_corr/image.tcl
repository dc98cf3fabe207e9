source flow/common/sg13g2.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
