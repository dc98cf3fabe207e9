source [file join [file dirname [info script]] .. common sg13g2.tcl]
set_thread_count 4

# The hand-off abstract of the tap ECO, from its database, with the tap pins that the
# ECO drew. Every layer is obstructed over the whole die, and the TopMetal2
# obstruction is then cut back from the pins.
read_db $::env(TAPS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
