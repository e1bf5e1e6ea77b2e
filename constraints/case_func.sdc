# Test pins in the functional mode

# Scan is idle in functional operation, so the scan multiplexers and the
# reset bypass of the synchronizers take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
