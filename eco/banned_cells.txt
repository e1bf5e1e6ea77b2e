# Cells that the foundry's kit update bans, as name patterns
sky130_fd_sc_hd__mux4_1
sky130_fd_sc_hd__xor3_*
sky130_fd_sc_hd__xnor3_*
sky130_fd_sc_hd__dlygate4sd1_1
