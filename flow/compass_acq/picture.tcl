source [file join [file dirname [info script]] .. common sg13g2.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

# Supply wires would hide the cells, so only the ring and top straps are drawn.
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Nets/Clock" false
    "Misc/Instances/Names" false "Instances/Physical/*" false
} {
    lappend options -display_option [list $control $value]
}
save_image -width 900 {*}$options $::env(PICTURE_PNG)
