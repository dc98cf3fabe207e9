# Setup endpoints of one level at the slow corner in func mode, each with its worst
# path's slack, logic depth and the share of the path's delay that is wire, written
# as a table for scripts/timing_classes.py to sort into classes.
#
# Environment: CLASS_DB (routed database), CLASS_SPEF (sign-off's slow SPEF),
# CLASS_SDC, CLASS_PERIOD (clk in func, ns), CLASS_OUT (table), CLASS_SLACK (report
# endpoints below this slack, ns), and for a top CLASS_PART_LIB (the partition's
# slow view).
source [file join [file dirname [info script]] .. flow common sg13g2.tcl]
set_thread_count 4

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells slow].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_[dict get $corner_srams slow].lib
}
if {[info exists ::env(CLASS_PART_LIB)] && $::env(CLASS_PART_LIB) ne ""} {
    read_liberty $::env(CLASS_PART_LIB)
}
read_db $::env(CLASS_DB)
read_spef $::env(CLASS_SPEF)

set ::SIGNOFF_MODE func
set clk_period $::env(CLASS_PERIOD)
set clk_func_period $::env(CLASS_PERIOD)
set rp_func_period [expr {7 * $::env(CLASS_PERIOD)}]
# The port budgets count from the tree's mean arrival, which needs propagated
# clocks: read the constraints, propagate, and read them again.
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
# The partition's SDC names its own mode files; hold test ports low as func does.
foreach port {scan_en test_mode tp_scan_en tp_test_mode} {
    if {[llength [get_ports -quiet $port]]} { set_case_analysis 0 [get_ports $port] }
}

with_output_to_variable annotation {report_parasitic_annotation}
puts "CLASS annotation [string map {\n { }} [string trim $annotation]]"

set paths [find_timing_paths -path_delay max -group_count 200000 -endpoint_count 1 \
               -slack_max $::env(CLASS_SLACK)]
set handle [open $::env(CLASS_OUT) w]
puts $handle "endpoint\tstartpoint\tslack\tdepth\twire_ns\tcell_ns\tlaunch_ns"
set count 0
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set start_pin [get_full_name [get_property $path_end startpoint]]
    set points [get_property $path_end points]
    set depth 0
    set wire 0.0
    set cell 0.0
    set previous ""
    set previous_time 0.0
    set first_time ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$first_time eq ""} { set first_time $time }
        if {$previous ne ""} {
            set delta [expr {$time - $previous_time}]
            # An arc into an input pin is a wire; an arc to an output pin is a cell.
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                set wire [expr {$wire + $delta}]
            } elseif {[get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set wire [expr {$wire + $delta}]
            } else {
                set cell [expr {$cell + $delta}]
                incr depth
            }
        }
        set previous $pin
        set previous_time $time
    }
    puts $handle [format "%s\t%s\t%.4f\t%d\t%.4f\t%.4f\t%.4f" $end_pin $start_pin $slack $depth $wire $cell $first_time]
    incr count
}
close $handle
puts "CLASS $count endpoints below $::env(CLASS_SLACK) ns written to $::env(CLASS_OUT)"
