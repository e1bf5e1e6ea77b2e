# Electrical and timing repair of the routed layout under the updated kit

source eco/common.tcl
source eco/procs.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_ODB)]]

# Timing on the extracted wires
read_routed_parasitics ${stage}_start
write_timing_reports ${stage}_start
write_eco_summary ${stage}_start "extracted"

remove_fillers
set before [snapshot_layout]
global_route -start_incremental

set_dont_use $flow(dont_use)
set_placement_padding -masters $flow(tie_cell) -left 1 -right 1

# Each repair runs only where the layout misses, because hold repair
# otherwise pads endpoints that already meet. The layout is routed, so the
# hold margin is only for the wires of the repair itself.
set hold_margin 0.02
repair_design -slew_margin 10 -cap_margin 10
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $flow(setup_margin)} {
  repair_timing -setup -setup_margin $flow(setup_margin)
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

legalize_changed $before
set rerouted [destroy_changed_wires $before]
global_route -end_incremental
global_connect

set file [open $reports/${stage}_nets.rpt w]
puts $file [join $rerouted \n]
close $file

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)

write_eco_summary $stage "extracted, estimates on the changed nets" $::env(FLOW_DEF)
