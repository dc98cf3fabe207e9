# The mode comes from the sign-off run. The flow runs without one, so scan_en and
# test_mode stay free there and shift paths are repaired alongside functional ones.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# A speed grade sets clk_func_period and rp_func_period before this file is
# read: a sign-off configuration through its vars, the flow through the grade's
# copy of this file (scripts/grade_sdc.py). Without them, clk runs at release
# 1.4's 140 MHz and rp_clk at 20 MHz. The bench's workload makes rp_clk from clk,
# seven clk periods to one, so a faster grade times rp_clk at that period in func.
if {![info exists clk_func_period]} {
    set clk_func_period 7.1428
}
if {![info exists rp_func_period]} {
    set rp_func_period 50.0
}
set clk_period [expr {$mode eq "shift" ? 50.0 : $clk_func_period}]
set slow_period 50.0
set rp_period [expr {$mode eq "shift" ? 50.0 : $rp_func_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rp_clk -period $rp_period [get_ports rp_clk]
create_clock -name tp_tck -period $slow_period [get_ports tp_tck]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
switch $mode {
    func {
        # Scan enable is low in functional operation.
        set_case_analysis 0 [get_ports tp_scan_en]
        # Test mode is low, so the synchronized resets act.
        set_case_analysis 0 [get_ports tp_test_mode]
    }
    shift {
        # Every flop takes its scan input while shifting.
        set_case_analysis 1 [get_ports tp_scan_en]
        # Resets are held off and clock gates open while shifting.
        set_case_analysis 1 [get_ports tp_test_mode]
    }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set rp_ref [at_mean_arrival rp_clk]
set tp_ref [at_mean_arrival tp_tck]

# FRONT END (clk, west edge)
set fe_in [get_ports {fe_sa*_iq[*] fe_sa*_beam[*] fe_sa*_valid}]
set fe_out [get_ports {fe_bsel_valid fe_bsel_beam[*]}]
set fe_outside [expr {$clk_period * ($mode eq "shift" ? 0.50 : 0.65)}]
set_input_delay {*}$clk_ref -max $fe_outside $fe_in
set_input_delay {*}$clk_ref -min 0.0 $fe_in
set_output_delay {*}$clk_ref -max $fe_outside $fe_out
set_output_delay {*}$clk_ref -min 0.0 $fe_out

# DEMODULATOR STREAM (clk, east edge)
set dm_outside [expr {$clk_period * ($mode eq "shift" ? 0.50 : 0.40)}]
set_input_delay {*}$clk_ref -max $dm_outside [get_ports dm_ready]
set_input_delay {*}$clk_ref -min 0.0 [get_ports dm_ready]
set_output_delay {*}$clk_ref -max $dm_outside [get_ports {dm_data[*] dm_valid}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {dm_data[*] dm_valid}]

# REGISTER PORT (rp_clk, south edge)
set rp_in [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set rp_out [get_ports {rp_ack rp_rdata[*]}]
# The outside keeps half of 50 ns when rp_clk is timed faster, which leaves the
# inside less than the specification's half.
set slow_outside [expr {$slow_period * 0.50}]
set_input_delay {*}$rp_ref -max $slow_outside $rp_in
set_input_delay {*}$rp_ref -min 0.0 $rp_in
set_output_delay {*}$rp_ref -max $slow_outside $rp_out
set_output_delay {*}$rp_ref -min 0.0 $rp_out

# TEST ACCESS PORT (tp_tck, south edge)
set_input_delay {*}$tp_ref -max $slow_outside [get_ports {tp_tms tp_tdi}]
set_input_delay {*}$tp_ref -min 0.0 [get_ports {tp_tms tp_tdi}]
set_output_delay {*}$tp_ref -max $slow_outside [get_ports tp_tdo]
set_output_delay {*}$tp_ref -min 0.0 [get_ports tp_tdo]

# SCAN CHAINS (south edge)
# Bits 0 to 27 are clk chains (six per partition, then four of the top's own), bit 28
# the rp_clk chain and bit 29 the tp_tck chain.
foreach {first last clock period ref} [list \
        0 27 clk $clk_period $clk_ref \
        28 28 rp_clk $slow_period $rp_ref \
        29 29 tp_tck $slow_period $tp_ref] {
    set scan_in {}
    set scan_out {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend scan_in "tp_scan_in\[$bit\]"
        lappend scan_out "tp_scan_out\[$bit\]"
    }
    set_input_delay {*}$ref -max [expr {$period * 0.50}] [get_ports $scan_in]
    set_input_delay {*}$ref -min 0.0 [get_ports $scan_in]
    set_output_delay {*}$ref -max [expr {$period * 0.50}] [get_ports $scan_out]
    set_output_delay {*}$ref -min 0.0 [get_ports $scan_out]
}

# RESETS
# Each reset pin asserts asynchronously into its own two-flop synchronizer, so it has
# no clock. The bound keeps assertion within one clk period everywhere, and hold is
# meaningless without a clock. The clk domain's synchronized reset clears the register
# port's and the TAP's reset-state synchronizers, which the clk crossings below bound.
# At 140 MHz the bound is 7.0 ns, just under the period; a faster grade takes its period.
set async_bound [expr {min(7.0, $clk_func_period)}]
set resets [get_ports {rst_n rp_rst_n tp_trst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Register-port handshake: req_int crosses into clk through a two-flop synchronizer while
# address, write and data stay stable. The bound is one clk period, under the two clk
# edges that the request takes to pass the synchronizer, and hold has no meaning between
# asynchronous clocks.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]

# Register-port acknowledge and the clk reset state into rp_clk: ack_int and clk_up pass
# two-flop synchronizers, and read data is held from before ack_int rises until the
# request falls. Same bound and reason as above.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# Memory-test handshake between the TAP and mbist_ctrl, the same scheme in both
# directions: start request into clk, acknowledge, status and clk reset state into tp_tck.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks tp_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tp_tck] -to [get_clocks clk]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tp_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tp_tck]
