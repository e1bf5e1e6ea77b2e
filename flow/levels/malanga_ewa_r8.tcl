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

# Spare clusters for metal-only fixes, on a lattice of 15 columns by 4
# rows over the band (3348 by 1252 um between the halos). A lattice cell
# is 223 by 313 um, so no place of the band is more than 192 um from a
# point, which leaves 8 um of the 200 um reach for the clusters' own
# width and their legalization. Points on bank 0 or its halo are left
# out.
set flow(spare_lattice) {15 4}
set flow(spare_cells) {
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
  sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2
  sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__a22oi_2
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__xor2_2
  sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__diode_2
}
set flow(spare_clock_gate) sky130_fd_sc_hd__sdlclkp_2
set flow(spare_clock_gate_every) 4
# Tied high; every other input is tied low
set flow(spare_high_pins) {RESET_B SET_B}
# Every cell of the band has a cluster this near, so that a patch's wire
# stays within what a drive-2 gate can drive at ss
set flow(spare_reach) 200.0
