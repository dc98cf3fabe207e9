# The shift mode sets clk_period to 50 ns before this file is read.
if {![info exists clk_period]} {
  set clk_period 7.1428
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Every port meets a register of the top's spine one cycle away. The top takes 60% of
# the cycle for its register, its wire and its repeaters, and the partition keeps 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
