# Power grid: met1 rails, met4 straps between the macros, met5 straps over all

source flow/common.tcl
load_checkpoint $::env(FLOW_INPUT)

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# The budget is 2% of 1.80 V, 36 mV on each rail. The logic draws about
# 40 mW over some 4 mm2 of rows (5.4e-9 A/um2) and each SRAM 5 mW. The met5
# straps are fed along their whole length by the chip's grid, so the drop
# builds up only below them:
#   met1 rail, 0.48 um at 0.125 ohm/sq, 150 um between VDD straps:
#     2.2 uA over 39 ohm, 0.01 mV at the middle
#   met4 strap, 1.6 um at 0.047 ohm/sq, 69 um between VDD straps:
#     56 uA over 2.0 ohm, 0.02 mV at the middle
#   SRAM, 2.8 mA through the via stacks of the six VDD straps over it
# The drop leaves the pitch free, so it follows the routing. A met4 pair
# every 150 um takes about 4% of the met4 tracks that the read data and
# the bypass need, and met5 at 69 um puts six pairs across every SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $flow(met4_strap_width) \
  -pitch $flow(met4_strap_pitch) -offset [expr {$flow(met4_strap_pitch) / 4}]
add_pdn_stripe -grid core -layer met5 -width $flow(met5_strap_width) \
  -pitch $flow(met5_strap_pitch) -offset [expr {$flow(met5_strap_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' rings are on met4, and the met5 straps over them drop vias onto them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $flow(sram) \
  -halo [list $flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
