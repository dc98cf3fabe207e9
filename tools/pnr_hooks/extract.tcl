# Extracted wires go straight to the timer, without a SPEF file in between.
extract_parasitics -for_timing -ext_model_file $extraction_rules
