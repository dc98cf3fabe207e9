source [file join [file dirname [info script]] .. flow common sg13g2.tcl]
set corner $::env(SDC_CORNER)
set side $::env(SDC_SIDE)
if {[info commands set_thread_count] ne ""} { set_thread_count 4 }

# LIBRARIES
# The sign-off side reads the LEF as well, so that the helper finds the SRAMs and
# the partition as blocks in the database and leaves them out of the mean, as in
# sign-off's own sessions. The hand-off side reads the handed-off files only.
if {$side eq "signoff"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
    }
    foreach lef $::env(SDC_LEFS) {
        read_lef $lef
    }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_[dict get $corner_srams $corner].lib
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}

# DESIGN
foreach netlist $::env(SDC_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SDC_DESIGN)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# Sign-off's order: the tree flag, the mode's SDC with the helper that it sources,
# then propagated clocks and the parasitics once more, since a net reduced while the
# SDC asked for arrivals keeps its old model otherwise.
if {$side eq "signoff"} {
    set ::env(SIGNOFF_CORNER) [dict get $corner_cells $corner]
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(SDC_FILE)]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $::env(SDC_SPEF)
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "REFERENCE [join [split $key ,] { }]"
    }
} else {
    # Every command that reads a file or runs a program stops the session while
    # the handed-off SDC is read. The timer's defaults stand otherwise.
    set handle [open $::env(SDC_FILE)]
    set text [read $handle]
    close $handle
    set trapped {source open exec glob file load cd socket include}
    foreach command [info commands read_*] {
        lappend trapped $command
    }
    foreach command $trapped {
        rename ::$command ::trapped_$command
        proc ::$command {args} [list error "the SDC calls $command"]
    }
    set failed [catch {uplevel #0 $text} message]
    foreach command $trapped {
        rename ::$command {}
        rename ::trapped_$command ::$command
    }
    if {$failed} {
        error "$::env(SDC_FILE): $message"
    }
}

# SLACKS AT THE PORTS
# A port held by case analysis has no path, yet the timer still gives it a slack,
# which would stand as its group's worst. It counts as untimed instead.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set values {INF INF INF INF}
    set held [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$held in {0 1}} {
        puts "CONSTANT $name $held"
    } else {
        set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            get_property $port $property
        }]
    }
    puts "PORT $name [get_property $port direction] $values"
    incr count
}
puts "PORTS done $count"
