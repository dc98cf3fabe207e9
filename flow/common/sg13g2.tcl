# KIT
# Cells and technology come from the flow platform's copy of the kit, which is
# what sign-off reads. The SRAM views come from the kit itself.
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set extraction_rules $platform_dir/rcx_patterns.rules

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner_cells {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set corner_srams {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

proc read_kit {role macros} {
  global kit_dir platform_dir tech_lef cell_lef corner_cells corner_srams
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $role].lib
  foreach macro $macros {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_[dict get $corner_srams $role].lib
  }
}

# TRACKS
# The kit's own pitches miss the cell grid, so every signal layer gets the site's
# 0.48 um in x and the Metal1 pitch of 0.42 um in y.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# ROUTING CAPACITY
# Metal2 under the pin rows and Metal3 take the most local wiring; the upper
# layers keep most of their tracks for long nets.
proc set_kit_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal1 0.3
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Several corners in one session, for hold repair against the fast corner while
# setup is kept at the slow one.
proc read_kit_corners {roles macros} {
  global kit_dir platform_dir tech_lef cell_lef corner_cells corner_srams
  define_corners {*}$roles
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  foreach role $roles {
    read_liberty -corner $role $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $role].lib
    foreach macro $macros {
      read_liberty -corner $role $kit_dir/sg13g2_sram/lib/${macro}_[dict get $corner_srams $role].lib
    }
  }
}

# SUPPLY CONNECTIONS
# Cells added after the grid (diodes, decap, fill) join VDD and VSS by these rules.
proc connect_kit_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
  global_connect
}

# TOOL HOOKS
# Options and checks that only the layout tool has live in its own folder.
proc tool_hook {name} {
  set file $::env(PNR_HOOKS)/$name.tcl
  if {![file exists $file]} {
    error "no hook $file"
  }
  uplevel 1 [list source $file]
}
