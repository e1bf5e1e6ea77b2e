# Level malanga_ewa_r8: ROWS 8, nine line banks

set flow(bank_count) 9

# Frozen outline: a core of 3348.34 x 2091.68 um (7.00 mm2, 1.60:1) in a
# die of 3368.58 x 2216.80 um, sized for 44% from the synthesized netlist
set flow(core_sites) 7279
set flow(core_rows) 769

# The ninth bank sits at the west end of the band, this far above its middle
set flow(bank0_lift) 100.0

# Designed pin order, for the neighbors
set flow(pin_order_file) doc/malanga_ewa_r8.pins

# The normalizer and the pixel FIFO in the east of the band, towards the
# pixel pins
set flow(region_units) {u_normalizer u_pixel_fifo}
set flow(region_box) {2250.0 500.0 3340.0 1720.0}
set flow(region_type) INCLUSIVE

# Setup repair's new buffers can drive more than the slew limit, so the
# electrical repair runs again after it. The routed estimate reads 15%
# low on the worst of them (1.40 ns in the flow, 1.57 ns with the
# sign-off's derates, against 1.50), so its margin is wider.
set flow(late_slew_margin) 25

# Clock slew aimed at the register pins at ss. At 8 rows the largest pin
# lands on the aim itself (249 ps for 250), and tt reads 0.64 of ss after
# routing, 160 ps against the sign-off's 150, so the aim is 210 ps.
set flow(clock_max_slew) 0.21
