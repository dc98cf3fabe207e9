source [file join [file dirname [info script]] .. flow common sg13g2.tcl]
set corner $::env(PORTS_CORNER)
set_thread_count 4

# LIBRARIES
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_[dict get $corner_srams $corner].lib
}

# DESIGN
# The model side links a wrapper with the block's ports around one instance of
# the model. The routed side links the netlists and reads each level's SPEF, a
# partition's under every instance of it.
if {$::env(PORTS_SIDE) eq "model"} {
    read_liberty $::env(PORTS_MODEL)
    read_verilog $::env(PORTS_WRAPPER)
    link_design $::env(PORTS_WRAPPER_TOP)
} else {
    foreach netlist $::env(PORTS_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(PORTS_DESIGN)
    read_spef $::env(PORTS_SPEF)
    if {[info exists ::env(PORTS_PART_SPEF)]} {
        set partitions [get_cells -filter "ref_name == $::env(PORTS_PART_CELL)" *]
        if {![llength $partitions]} { error "no instance of $::env(PORTS_PART_CELL)" }
        foreach instance $partitions {
            read_spef -path [get_full_name $instance] $::env(PORTS_PART_SPEF)
        }
        puts "PARTITIONS [llength $partitions] with their SPEF"
    }

    # Drivers without parasitics count only where they drive no input, as the
    # SRAMs' unused read ports do.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set partial 0
    regexp {Found (\d+) partially unannotated} $text -> partial
    set bare 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr bare
        }
    }
    puts "ANNOTATION $bare drivers of inputs without parasitics, $partial partly"
}

# CONSTRAINTS
# Without ::clock_tree_built the port delays refer to the clock edge at its
# port, which is all that a model can refer to.
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# SLACKS AT THE PORTS
# An input's slack is that of its worst path, to a register or an output, so
# that a difference between the two sides is the model's error in setup, hold
# or clock-to-output.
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
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $port $property]
    }
    puts "PORT $name [get_property $port direction] $values"
    incr count
}
puts "PORTS done $count"
