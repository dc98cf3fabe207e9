set stage_in 4_scan
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] routing.tcl]

# PORT BUFFERS
# Synthesis buffers were chosen before cells had places, so they give way to the
# placer's own. Every switching port gets a buffer.
remove_buffers
buffer_ports -inputs -outputs

# POCKETS
# The pocket registers and their port buffers are placed inside their fences and
# then fixed. The fences go, so that repair buffers on their paths may stand beside
# them: a fence keeps every other cell out, and timing alone drew the registers
# into the spine.
set block [ord::get_db_block]
foreach {group_name pattern} {fe_pocket fe_* dm_pocket dm_*} {
    set group [$block findGroup $group_name]
    foreach port [get_ports $pattern] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            $group addInst [$iterm getInst]
        }
    }
}
global_placement -density 0.6 -random_seed 7
detailed_placement
foreach group_name {fe_pocket dm_pocket} {
    set group [$block findGroup $group_name]
    foreach inst [$group getInsts] { $inst setPlacementStatus FIRM }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# INPUT BUFFERS AT THE PINS
# A timing model lumps an input's whole net onto its pin, so a driving cell outside
# sees more load than on the routed net unless the net ends at a buffer beside the
# pin. Each input's port buffer is fixed at its pin before the timing-driven
# placement, and the port nets are then left alone by later repairs.
if {[info exists ::env(TOP_INPUT_BUFFERS)] && $::env(TOP_INPUT_BUFFERS) eq "pins"} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set inset 4.0
    set moved 0
    set inserted 0
    set pin_buffers {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk rp_clk tp_tck}} continue
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getITermCount] == 0} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [expr {min(max($x, [$core xMin] / double($dbu) + $inset), [$core xMax] / double($dbu) - $inset)}]
        set y [expr {min(max($y, [$core yMin] / double($dbu) + $inset), [$core yMax] / double($dbu) - $inset)}]
        set loads [$net getITerms]
        set only [lindex $loads 0]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$only getInst] getMaster] getName]]} {
            set buffer [$only getInst]
            incr moved
        } else {
            set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name pin_buffer]]]
            incr inserted
        }
        # A faster grade gives the fixed buffers the strength for the wire to their
        # registers (PIN_BUFFER_CELL), since no later repair may size them.
        if {[info exists ::env(PIN_BUFFER_CELL)] && $::env(PIN_BUFFER_CELL) ne ""} {
            $buffer swapMaster [[ord::get_db] findMaster $::env(PIN_BUFFER_CELL)]
        }
        $buffer setPlacementStatus PLACED
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $net setDoNotTouch 1
        $buffer setDoNotTouch 1
        lappend pin_buffers $buffer
    }
    detailed_placement
    foreach buffer $pin_buffers { $buffer setPlacementStatus FIRM }
    puts "PLACE input buffers at pins: $moved port buffers moved, $inserted added"
}

# PARTITION RESETS
# The partitions' rst_n pins otherwise hang at the far ends of the reset net, whose
# repair threads it through the spine's registers first; release 1.4's top had some
# twenty buffers in series ahead of u_subarray0/rst_n. A copy of the net's driving
# gate, beside it, feeds a strong buffer that gives the four pins a branch of their
# own across the die. A buffer on the net itself ended up behind fifteen of the
# repair's buffers.
if {[info exists ::env(TOP_PARTITION_RESET)] && $::env(TOP_PARTITION_RESET) eq "branch"} {
    set reset_net [[[$block findInst u_subarray0] findITerm rst_n] getNet]
    foreach index {1 2 3} {
        if {[[[$block findInst u_subarray$index] findITerm rst_n] getNet] ne $reset_net} {
            error "u_subarray$index/rst_n is not on the net of u_subarray0/rst_n"
        }
    }
    set driver [lindex [lmap iterm [$reset_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} {
        error "no cell drives [$reset_net getName]"
    }
    set driver_inst [$driver getInst]
    set branch_gate [odb::dbInst_create $block [$driver_inst getMaster] partition_reset_gate]
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            [$branch_gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set source_net [odb::dbNet_create $block partition_reset_source]
    [$branch_gate findITerm [[$driver getMTerm] getName]] connect $source_net

    set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] partition_reset_buffer]
    set branch_net [odb::dbNet_create $block partition_reset]
    [$branch_buffer findITerm A] connect $source_net
    [$branch_buffer findITerm X] connect $branch_net
    foreach index {0 1 2 3} {
        set pin [[$block findInst u_subarray$index] findITerm rst_n]
        $pin disconnect
        $pin connect $branch_net
    }
    lassign [$driver_inst getLocation] x y
    foreach inst [list $branch_gate $branch_buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # The repair below removes buffers that it does not need for timing, and took
    # the branch buffer out with the branch, so both cells are kept from it.
    $branch_gate setDoNotTouch 1
    $branch_buffer setDoNotTouch 1
    detailed_placement
    puts "PLACE partition resets on their own branch from a copy of [$driver_inst getName] ([[$driver_inst getMaster] getName])"
}

# TIMING-DRIVEN PLACEMENT
# A faster grade repairs more, and the new cells crowd the spine until global
# routes detour round them, so PLACE_ROUTABILITY adds routability to the placement.
set placement_modes {-timing_driven}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY) eq "1"} {
    lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density 0.6 -random_seed 7
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# The repair may buffer the branch, but every partition's rst_n must still reach
# partition_reset_buffer through buffers and inverters alone, and that buffer must
# still take the copy of the driving gate.
if {[info exists ::env(TOP_PARTITION_RESET)] && $::env(TOP_PARTITION_RESET) eq "branch"} {
    foreach index {0 1 2 3} {
        set iterm [[$block findInst u_subarray$index] findITerm rst_n]
        set chain {}
        set on_branch 0
        while {[llength $chain] < 20} {
            set driver [lindex [lmap pin [[$iterm getNet] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            if {$driver eq ""} break
            set inst [$driver getInst]
            lappend chain "[$inst getName] ([[$inst getMaster] getName])"
            if {[$inst getName] eq "partition_reset_buffer"} {
                set source [lindex [lmap pin [[[$inst findITerm A] getNet] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
                set on_branch [expr {$source ne "" && [[$source getInst] getName] eq "partition_reset_gate"}]
                break
            }
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
            set iterm [$inst findITerm A]
        }
        if {!$on_branch} {
            error "u_subarray$index/rst_n is not on the branch of partition_reset_buffer: [join $chain { < }]"
        }
        puts "PLACE u_subarray$index/rst_n branch: [join $chain { < }]"
    }
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_place
