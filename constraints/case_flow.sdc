# Test pins in the layout flow

# test_mode is held for a whole test and never switches against a clock, so
# the layout times it as functional.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left without a case value, so that the shift paths into the
# scan data pins are repaired together with the functional ones. Both modes
# hold scan_en constant, and it changes only between shift and capture, so
# its own paths into the scan enables are bounded by the shift period alone.
set_max_delay 40.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
