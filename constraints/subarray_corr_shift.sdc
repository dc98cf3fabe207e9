# SCAN SHIFT MODE
# The tester holds both inputs high while the chains shift at 20 MHz.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
