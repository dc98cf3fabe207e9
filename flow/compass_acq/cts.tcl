set stage_in 5_place
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] routing.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports
estimate_parasitics -placement

# CLOCK TREES
# Leaves stop at 8 sinks, the fanout limit of every cell in the kit. The tree
# takes the partitions' inner latency from the clock-tree arcs of their views,
# so their clk pins are reached that much earlier than the spine's registers.
# The capture RAMs have no such arcs and are balanced as registers.
set clock_skew_limit 0.20
set cts_args {-sink_clustering_size 8 -apply_ndr half}
tool_hook cts
clock_tree_synthesis {*}$cts_args
report_cts -out_file $out/reports/cts.rpt

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}
proc register_latency {corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + [arrival [get_full_name $pin] $corner]}]
        incr count
    }
    expr {$total / $count}
}

# FE_BSEL EARLY BRANCH
# The three fe_bsel launch flops hang on a buffer of their own that taps the tree
# further up, so that they are clocked ahead of the mean. Port registers must stay
# within 0.5 ns of the mean at every corner, and at the fast corner the outputs'
# 0.305 ns of hold leaves 0.25 ns less a margin. The tap moves up the path from
# the flops' leaf, and the buffer is sized down, until the slow corner lies in the
# window below.
set bsel_flops [lmap name {{u_fe_pocket.bsel_valid$_DFF_PP0_} {u_fe_pocket.bsel_beam[0]$_DFFE_PP0P_} {u_fe_pocket.bsel_beam[1]$_DFFE_PP0P_}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no fe_bsel launch flop $name" }
    set inst
}]
set bsel_early {0.30 0.45}
set bsel_early_fast_max 0.22
set mean_slow [register_latency slow]
set mean_fast [register_latency fast]
set leaf_net [[[lindex $bsel_flops 0] findITerm CLK] getNet]

set branch_net [odb::dbNet_create $block fe_bsel_clk]
$branch_net setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] fe_bsel_clkbuf]
[$branch_buffer findITerm X] connect $branch_net
foreach flop $bsel_flops {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $branch_net
}

set net $leaf_net
set placed 0
set delays {}
while {!$placed} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "fe_bsel branch: no tap on the path to the clock root fits" }
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] >= 8} continue

    # Where the tap is too early even with the smallest buffer, buffers in series
    # ahead of the branch buffer take the difference, up to three of them.
    for {set stages 0} {$stages <= 3 && !$placed} {incr stages} {
        foreach cell $delays {
            set delay_net [[$cell findITerm X] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $delay_net
        }
        set delays {}
        set feed $net
        for {set stage 0} {$stage < $stages} {incr stage} {
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] fe_bsel_delay$stage]
            set delay_net [odb::dbNet_create $block fe_bsel_delay_clk$stage]
            $delay_net setSigType CLOCK
            [$cell findITerm A] connect $feed
            [$cell findITerm X] connect $delay_net
            $cell setLocation {*}[$driver getLocation]
            $cell setPlacementStatus PLACED
            lappend delays $cell
            set feed $delay_net
        }
        [$branch_buffer findITerm A] disconnect
        [$branch_buffer findITerm A] connect $feed
        $branch_buffer setLocation {*}[$driver getLocation]
        $branch_buffer setPlacementStatus PLACED
        set late 0
        foreach size {16 8 4 2} {
            $branch_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
            estimate_parasitics -placement
            set early_slow [expr {$mean_slow - [arrival [[lindex $bsel_flops 0] getName]/CLK slow]}]
            set early_fast [expr {$mean_fast - [arrival [[lindex $bsel_flops 0] getName]/CLK fast]}]
            puts "fe_bsel tap [$net getName], $stages in series, buf_$size: [format %.3f $early_slow] ns early at slow, [format %.3f $early_fast] ns at fast"
            if {$early_slow < [lindex $bsel_early 0]} {
                set late 1
                break
            }
            if {$early_slow <= [lindex $bsel_early 1] && $early_fast <= $bsel_early_fast_max} {
                set placed 1
                break
            }
        }
        if {$late} break
    }
}
connect_kit_supplies
detailed_placement

# REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree and the early branch stand.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/reports/cts_skew.rpt
puts "CTS tree wns_ns [format %.3f [worst_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

repair_timing -setup -setup_margin 0.05
detailed_placement

# Hold is repaired with both corners loaded, with the margin that the SRAM inputs
# needed in the partition.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
    set mean [register_latency $corner]
    set line "CTS $corner mean_ns [format %.3f $mean]"
    foreach pin {u_subarray0/clk u_subarray1/clk u_subarray2/clk u_subarray3/clk u_capture_ram0.u_macro/A_CLK u_capture_ram1.u_macro/A_CLK} {
        append line " [lindex [split $pin ./] 0]_ns [format %.3f [arrival $pin $corner]]"
    }
    append line " fe_bsel_ns [format %.3f [arrival [[lindex $bsel_flops 0] getName]/CLK $corner]]"
    puts $line
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_drv.rpt
report_clock_skew -digits 3 >> $out/reports/cts_skew.rpt
puts "CTS wns_ns [format %.3f [worst_slack -max]] tns_ns [format %.3f [total_negative_slack -max]] hold_ns [format %.3f [worst_slack -min]]"

save_stage 6_cts
