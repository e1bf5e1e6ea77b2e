# Level malanga_ewa: ROWS 7, eight line banks

set flow(bank_count) 8

# Frozen outline: a core of 3164.34 x 1977.44 um (6.26 mm2, 1.60:1) in a
# die of 3184.58 x 2102.56 um, sized for 44% from the netlist of f8492a9
set flow(core_sites) 6879
set flow(core_rows) 727

# The pins of release 1.0, by edge and order
set flow(pin_order_file) doc/malanga_ewa.pins
