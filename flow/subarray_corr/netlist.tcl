source flow/common/sg13g2.tcl
set out $::env(FLOW_OUT)
set stage $::env(NETLIST_STAGE)

read_kit slow [list $sram_master]
read_db $out/$stage.odb
write_verilog $out/$stage.v

# The equivalence check compares the function, so the scan outputs, which the RTL
# ties low and the layout drives from the chains, leave this copy.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/${stage}_function.v
