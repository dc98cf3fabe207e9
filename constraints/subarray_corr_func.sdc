# FUNCTIONAL MODE
# Scan and test inputs are tied low by the top outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
