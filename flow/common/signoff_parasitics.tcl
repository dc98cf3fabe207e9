# EXTRACTION AS SIGN-OFF READS IT
# The flow's own extraction keeps the technology's via resistances and times
# every corner on nominal wires. It read hold into the SRAMs about 20 ps more
# generous than sign-off's fast corner, and loads about 12% lighter than its
# slow one. Here the wires are extracted with the
# same rules and cut resistances (ohms a cut) and the corners read one nominal
# SPEF with sign-off's capacitance scale (0.88 fast, 1.12 slow).
set signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set signoff_cap_scale {slow 1.12 typical 1.0 fast 0.88}

proc read_signoff_parasitics {folder roles} {
  global extraction_rules signoff_cut_ohms signoff_cap_scale
  set tech [ord::get_db_tech]
  set kept {}
  dict for {layer ohms} $signoff_cut_ohms {
    set cut [$tech findLayer $layer]
    dict set kept $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  file mkdir $folder
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $folder/nominal.spef
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach role $roles {
    set scale [dict get $signoff_cap_scale $role]
    set input [open $folder/nominal.spef]
    set output [open $folder/$role.spef w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $output $line
    }
    close $input
    close $output
    if {[llength $roles] > 1} {
      read_spef -corner $role $folder/$role.spef
    } else {
      read_spef $folder/$role.spef
    }
  }
}
