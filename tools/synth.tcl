set top      $env(SYNTH_TOP)
set rtl      $env(SYNTH_RTL)
set sdc      $env(SYNTH_SDC)
set out      $env(SYNTH_OUT)
set params   [expr {[info exists env(SYNTH_PARAMS)] ? $env(SYNTH_PARAMS) : ""}]
set macros   [expr {[info exists env(SYNTH_MACROS)] ? $env(SYNTH_MACROS) : ""}]

# Cells come from the flow platform's copy of the kit, as in layout and sign-off.
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

file mkdir $out
set_thread_count 4

# LIBRARIES
# The cell library comes first because it sets the units, and macros follow it.
read_liberty $cell_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Plain flops only, so that the layout swaps every one for its scan twin. The
# test-enabled latch is the only clock gate.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
unset_dont_use sg13g2_slgcp_1

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set parameter_words {}
foreach item $params {
  lappend parameter_words -G $item
}
read_slang -top $top {*}$parameter_words {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
set_clock_gating -cells sg13g2_slgcp_1

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# REPORTS
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_estimate > $out/estimate.rpt
