# The window logic alone. next_slot is the partition's next-slot decode, which
# arrives about 4.0 ns into the cycle at the slow corner: the synthesis is told
# 4.6 ns so that the mask per slot is formed from lag first and selected last.
create_clock -name clk -period 7.1428 [get_ports clk]
create_clock -name lag_clk -period 7.1428 [get_ports lag_clk]
set_input_delay -clock clk 1.0 [get_ports {lag* cfg_framed}]
set_input_delay -clock clk 4.6 [get_ports {next_slot*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
