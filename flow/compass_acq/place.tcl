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

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density 0.6 -random_seed 7
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_place
