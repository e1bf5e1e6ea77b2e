# Test pins in scan shift

# Shift moves data along the chains, and test mode passes the reset ports
# straight to the registers and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
