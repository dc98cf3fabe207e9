set top      $env(SYNTH_TOP)
set rtl      $env(SYNTH_RTL)
set sdc      $env(SYNTH_SDC)
set out      $env(SYNTH_OUT)
set macros   $env(SYNTH_MACROS)
set blocks   $env(SYNTH_BLOCKS)

# Cells come from the flow platform's copy of the kit, as in layout and sign-off.
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

file mkdir $out
set_thread_count 4

# LIBRARIES
# The cell library sets the units. A hardened block enters as the cell of its slow
# view, so that its RTL is not read and the top times against its ports.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach {lib lef} $blocks {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
foreach {lib lef} $blocks {
  read_lef -library $lef
}

set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
unset_dont_use sg13g2_slgcp_1

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_slang -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
set_clock_gating -cells sg13g2_slgcp_1

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_estimate > $out/estimate.rpt
