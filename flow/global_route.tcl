# Global route, timing repair on the routes, antenna repair

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)
price_workload_power

set reports $::env(FLOW_REPORTS)
set_dont_use $flow(dont_use)
set_placement_padding -masters $flow(tie_cell) -left 1 -right 1

# Capacity kept back by layer
dict for {layer share} $flow(routing_adjustment) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the routed estimate
# Cells that the repair adds or moves are routed again when the
# incremental session ends.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
if {[info exists flow(late_slew_margin)]} {
  repair_design -slew_margin $flow(late_slew_margin) -cap_margin 10
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antennas
# The SRAM pins carry a gate area in the run-time copy of their view, so
# nets into them are judged too.
repair_antennas $flow(diode_cell) -ratio_margin $flow(antenna_margin)
check_placement -verbose

estimate_parasitics -global_routing
write_timing_reports global_route

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
