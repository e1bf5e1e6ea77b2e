# Detailed route of the signals on met1 to met4

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)

# SRAM inputs first
# Their pins lie on met4 at the macro edge. A met4 stub of more than about
# 14 um from the pin to the first met3 track breaks the side-area antenna
# rule against the pin's gate area, and the sign-off check gives it no
# credit for the driver's diffusion. Routed first, these nets take the
# tracks nearest their pins.
set sram_inputs {}
foreach bank [get_cells -filter "ref_name == $flow(sram)" *] {
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    foreach net [get_nets -of_objects $pin] {
      lappend sram_inputs [get_full_name $net]
    }
  }
}
set sram_inputs [lsort -unique $sram_inputs]

# Cell pins stay on li1, where the router may reach them, and every wire
# above stays under met5, which carries only the grid.
detailed_route -bottom_routing_layer $flow(min_routing_layer) -top_routing_layer $flow(max_routing_layer) \
  -output_drc $reports/route_drc.rpt -verbose 1 {*}[route_first_options $sram_inputs]

check_antennas -report_file $reports/route_antennas.rpt

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
