# Test pins in scan shift

# Shift moves data along the chains, and test mode passes the reset ports
# straight to the registers and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# presetn is held inactive through the whole shift. Test mode passes it
# past its synchronizer, and from there it reaches apb_pready in one
# combinational path, which the reset bound of the crossings cannot meet
# against the shift port budget. That path carries no data in shift.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]
