# The top's new logic alone, against a clock of 6.5 ns, 0.64 ns under the design's:
# in the layout its gated registers start late behind their clock gates. Its inputs
# arrive over long wires from the combiner and the register port, and its outputs
# end in standing logic: the loop's update enable still has its step registers'
# enables ahead of it, the hold's change of beam its hold_end update, and the
# read-back and forwarding terms one OR before a register. Only the new cells can
# be repaired after placement, so they must be fast by construction. A clock that
# synthesis cannot reach makes it relax every path (the sums then come out as
# ripple chains), so the figures stay within reach.
create_clock -name clk -period 6.5 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_input_delay -clock clk 1.5 [get_ports {access_* found_* selected_beam* det_* cfg_we test_active}]
set_input_delay -clock clk 3.0 [get_ports {lag_write reg_write}]
set_output_delay -clock clk 3.0 [get_ports gate_open]
set_output_delay -clock clk 2.5 [get_ports beam_change]
set_output_delay -clock clk 1.5 [get_ports {read_extra* cfg_framed}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
