source flow/common/sg13g2.tcl

# POWER OF ONE STAGE'S DATABASE
# Typical corner, wires estimated from the placement, and the activity of the
# final layout's sign-off run, which names the registers, SRAM pins and ports
# that every stage shares. Cells that a later stage added or removed take the
# activity that the timer propagates.
set macros [split $::env(STAGE_MACROS)]
read_kit typical $macros
foreach lib [split [expr {[info exists ::env(STAGE_LIBS)] ? $::env(STAGE_LIBS) : ""}]] {
  if {$lib ne ""} { read_liberty $lib }
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_CLOCKED) eq "1"} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# The run's file names a pin as INSTANCE.PIN and a port by its name.
set annotated 0
set missing 0
set file [open $::env(STAGE_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} continue
  set name [string map {\\ {}} $name]
  set density [expr {$rate * 1e-9}]
  set dot [string last . $name]
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
    continue
  }
  set pin [get_pins -quiet "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
  if {$pin eq ""} {
    incr missing
    continue
  }
  set_power_activity -pins $pin -density $density -duty $duty
  incr annotated
}
close $file
if {$annotated == 0} { error "no activity read from $::env(STAGE_ACTIVITY)" }
puts "STAGE activity on $annotated pins and ports, $missing names not in this stage"
report_power -digits 4 > $::env(STAGE_REPORT)

set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] || [string match sg13g2_antenna* $master]} continue
  incr cells
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { incr buffers }
}
puts "STAGE cells $cells buffers_and_inverters $buffers"
