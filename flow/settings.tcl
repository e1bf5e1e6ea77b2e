# Flow settings by stage

# Kit
set flow(platform_dir) $::env(FLOW_HOME)/platforms/sky130hd
set flow(tech_lef) $flow(platform_dir)/lef/sky130_fd_sc_hd.tlef
set flow(cell_lef) $flow(platform_dir)/lef/sky130_fd_sc_hd_merged.lef
# The foundry's kit update: its Liberty leaves out the banned cells, and its
# wire RC and extraction rules carry the raised capacitance
if {[info exists ::env(FLOW_KIT_DIR)]} {
  set flow(kit_update_dir) [file normalize $::env(FLOW_KIT_DIR)]
} else {
  set flow(kit_update_dir) [file normalize build/kit_update]
}
set flow(cell_lib_dir) $flow(kit_update_dir)
set flow(slow_lib) $flow(cell_lib_dir)/sky130_fd_sc_hd__ss_100C_1v60.lib
set flow(fast_lib) $flow(cell_lib_dir)/sky130_fd_sc_hd__ff_n40C_1v95.lib
set flow(wire_rc) $flow(kit_update_dir)/setRC.tcl
set flow(corners) [dict create slow $flow(slow_lib) fast $flow(fast_lib)]
set flow(sram) sky130_sram_2kbyte_1rw1r_32x512_8
# The layout reads a run-time copy of the SRAM's LEF with antenna values
if {[info exists ::env(FLOW_SRAM_LEF)]} {
  set flow(sram_lef) $::env(FLOW_SRAM_LEF)
} else {
  set flow(sram_lef) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$flow(sram).lef
}
set flow(site) unithd
set flow(row_height) 2.72
set flow(site_width) 0.46
set flow(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set flow(tie_cell) sky130_fd_sc_hd__conb_1
set flow(dont_use) {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
# The banned cells have no Liberty in the update, and are barred by name too
set banned_file [open kit/banned_cells.txt]
foreach line [split [read $banned_file] \n] {
  set pattern [string trim [lindex [split $line #] 0]]
  if {$pattern ne ""} {
    lappend flow(dont_use) $pattern
  }
}
close $banned_file

# Synthesis
set flow(synth_effort) medium
# Scan flops come from the swap after the floorplan, and enable flops have
# no scan twin with the same pins, so synthesis uses neither.
set flow(synth_dont_use) {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# Floorplan
set flow(utilization) 0.44
set flow(utilization_tolerance) 0.02
set flow(aspect_ratio) 1.6
# Allowance for clock tree, repair and scan growth, as a share of the netlist's cell area
set flow(growth_allowance) 0.15
set flow(die_margin) 10.0
set flow(write_channel) 50.0
set flow(macro_spacing) 60.0
set flow(macro_halo) 4.0
# The middle band holds the datapath, at least this high
set flow(least_band) 700.0
# SRAM upper edges sit this far above a multiple of the grid step
set flow(macro_edge_step) 6.9
set flow(macro_edge_offset) 0.8
set flow(tap_distance) 14
# Pin groups by edge of the die
set flow(pin_edges) {
  {fp_*} top
  {ln_* bypass_in*} left
  {px_* bypass_out*} right
  {apb_* pclk clk rst_n presetn scan_* test_mode} bottom
}
set flow(pin_layer_horizontal) met3
set flow(pin_layer_vertical) met2
set flow(min_routing_layer) met1
set flow(max_routing_layer) met4

# Power grid
set flow(rail_width) 0.48
set flow(met4_strap_width) 1.6
set flow(met4_strap_pitch) 150.0
set flow(met5_strap_width) 1.6
set flow(met5_strap_pitch) 69.0

# Global placement
set flow(place_density) 0.60
set flow(place_seed) 1

# Scan
set flow(scan_chains_core) 8
set flow(scan_chains_apb) 1
set flow(scan_band_height) 40.0
set flow(scan_flop_map) {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
}

# Placement repair
set flow(place_setup_margin) 0.0

# Clock tree
set flow(clock_max_skew) 0.15
# Slew aimed at the register clock pins at ss. The sign-off allows 150 ps
# at tt, and tt reads 0.61 of ss on this tree, so 245 ps at ss; the largest
# pin lands at about 0.88 of the aim, 220 ps. The stock aim of 163 ps
# builds a tree with twice the buffers and 2.7 mW more power.
set flow(clock_max_slew) 0.25
set flow(min_clock_routing_layer) met3
set flow(setup_margin) 0.4
set flow(hold_margin) 0.10

# Global routing
# Capacity kept back on each layer for the detailed router's own needs
set flow(routing_adjustment) {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
set flow(diode_cell) sky130_fd_sc_hd__diode_2
set flow(antenna_margin) 30

# Fill
set flow(fill_cells) {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Parasitics of the final layout, by corner
set flow(extraction_rules) [dict create \
  slow $flow(kit_update_dir)/rules.openrcx.sky130A.max.calibre \
  typical $flow(kit_update_dir)/rules.openrcx.sky130A.nom.calibre \
  fast $flow(kit_update_dir)/rules.openrcx.sky130A.min.calibre]

# Views of the block, one Liberty file for each corner
set flow(view_corners) [dict create \
  slow [list ss_100C_1v60 $flow(slow_lib)] \
  typical [list tt_025C_1v80 $flow(cell_lib_dir)/sky130_fd_sc_hd__tt_025C_1v80.lib] \
  fast [list ff_n40C_1v95 $flow(fast_lib)]]

# The level's own settings: banks, outline and pins
if {![info exists ::env(FLOW_LEVEL)]} {
  error "FLOW_LEVEL names no level"
}
source flow/levels/$::env(FLOW_LEVEL).tcl
