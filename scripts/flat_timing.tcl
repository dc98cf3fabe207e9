source [file join [file dirname [info script]] .. flow common sg13g2.tcl]
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set partitions {u_subarray0 u_subarray1 u_subarray2 u_subarray3}
set_thread_count 4
file mkdir $reports

# LIBRARIES AND NETLISTS
# One corner per session, because a session with several corners gives a
# generated or propagated clock a mix of their latencies.
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_[dict get $corner_srams $corner].lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design compass_acq

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
}
puts "FLAT parasitics top $::env(FLAT_TOP_SPEF_KIND) partition $::env(FLAT_PART_SPEF_KIND)"
with_output_to_variable annotation {report_parasitic_annotation}
puts "FLAT annotation [string map {\n { }} [string trim $annotation]]"

# BOUNDARY PINS
set into {}
set out_of {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set name [get_property $pin lib_pin_name]
        if {[string match scan_* $name] || $name eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
    }
}
puts "FLAT boundary pins [llength $into] in [llength $out_of] out"

# The report holds the worst path of each path group. The worst of them gives
# the slack and its ends.
proc worst_path {report} {
    set worst none
    set ends ""
    foreach block [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
        if {![regexp {^\s*(\S+)} $block -> from] || ![regexp {Endpoint: (\S+)} $block -> to]
            || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
            return [list unparsed ""]
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set ends "$from -> $to"
        }
    }
    list $worst $ends
}

proc check_paths {label args} {
    global corner mode reports
    foreach {side delay} {setup max hold min} {
        set file $reports/${corner}_${mode}_${label}_$side.rpt
        report_checks -path_delay $delay -format full_clock_expanded -digits 3 {*}$args > $file
        set text [read [set handle [open $file]]]
        close $handle
        lassign [worst_path $text] slack ends
        puts "FLAT $corner $mode $label $side $slack $ends"
    }
}

# CLOCK ARRIVALS
# Early and late arrival of the rising edge of clk at each pin, and per group the
# least early, the most late, the latest midpoint and the spread of the midpoints.
# The midpoint leaves out the early and late derates.
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc report_group {label pins} {
    global corner
    if {![llength $pins]} { error "no pins in clock group $label" }
    set earliest Inf
    set latest -Inf
    set low Inf
    set high -Inf
    foreach pin $pins {
        lassign [arrival $pin] early late
        set middle [expr {($early + $late) / 2}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
    }
    puts [format "CLOCK %s %s pins %d early %.4f late %.4f middle %.4f spread %.4f" \
        $corner $label [llength $pins] $earliest $latest $high [expr {$high - $low}]]
}

# The register nearest the mean of a group stands for that mean, as the reference
# of the port budgets does.
proc nearest_to_mean {pins} {
    set middles [lmap pin $pins { lassign [arrival $pin] early late; expr {($early + $late) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set gap Inf
    foreach pin $pins middle $middles {
        if {abs($middle - $mean) < $gap} {
            set gap [expr {abs($middle - $mean)}]
            set nearest $pin
        }
    }
    return $nearest
}

proc clock_groups {} {
    global partitions
    set branch [get_fanin -to [get_ports {fe_bsel_valid fe_bsel_beam*}] -startpoints_only]
    set branch [lsearch -all -inline -not -exact [lmap pin $branch { get_full_name $pin }] {}]
    set top {}
    set inside [dict create]
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[get_property [get_property $pin instance] is_macro]} continue
        if {[regexp {^(u_subarray[0-9])/} $name -> instance]} {
            dict lappend inside $instance $pin
        } elseif {$name ni $branch} {
            lappend top $pin
        }
    }
    report_group early_branch [get_pins $branch]
    report_group top_tree $top
    # The top's sign-off takes its mean over its own registers alone, the partitions
    # being macros there.
    report_group top_reference [list [nearest_to_mean [concat $top [get_pins $branch]]]]
    set all $top
    foreach instance $partitions {
        report_group $instance/clk [get_pins -of_objects [get_nets $instance/clk]]
        report_group $instance/registers [dict get $inside $instance]
        lappend all {*}[dict get $inside $instance]
    }
    report_group main_tree $all
}

# MODES
# The modes are timed one after the other, each right after its constraints
# are read, because the session times only the mode read last.
foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    puts "FLAT $corner $mode clk_period [get_property [get_clocks clk] period]"

    check_paths all
    check_paths into_partitions -through $into
    check_paths out_of_partitions -through $out_of
    if {$mode eq "func"} {
        clock_groups
        report_clock_skew -clock clk -digits 3 > $reports/${corner}_func_skew.rpt
    }
}
