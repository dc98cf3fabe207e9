source [file join [file dirname [info script]] .. flow common sg13g2.tcl]

# The layer values of setRC.tcl are in the units of the first library read.
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells slow].lib
read_db $::env(ESTIMATE_DB)
source $platform_dir/setRC.tcl
# A routed database is estimated from its global routes, which cover every net.
# The placement estimate leaves out some buffered nets.
if {[catch {estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)}]} {
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    puts "ESTIMATE from the placement of $::env(ESTIMATE_DB)"
} else {
    puts "ESTIMATE from the global routes of $::env(ESTIMATE_DB)"
}
