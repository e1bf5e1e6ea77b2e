# Detailed route of the nets that an ECO stage left without wires, then
# antennas and fill

source eco/common.tcl
source eco/procs.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_ODB)]]

# SRAM inputs first, as in the frozen route, for their met4 antennas
set sram_inputs {}
foreach bank [get_cells -filter "ref_name == $flow(sram)" *] {
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    foreach net [get_nets -of_objects $pin] {
      lappend sram_inputs [get_full_name $net]
    }
  }
}
set sram_inputs [lsort -unique $sram_inputs]

# Wires already in the layout stay where the router can keep them, so
# only the changed nets are routed.
proc route_changed {drc_report} {
  global flow sram_inputs
  detailed_route -bottom_routing_layer $flow(min_routing_layer) -top_routing_layer $flow(max_routing_layer) \
    -output_drc $drc_report -verbose 1 {*}[route_first_options $sram_inputs]
}

proc count_violations {drc_report} {
  set count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

route_changed $reports/${stage}_drc.rpt

# Rerouted long nets can break the antenna rules again. Each round of
# diodes is routed in before the next check.
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  puts "$stage: $antennas antenna violations, repair round $round"
  repair_antennas $flow(diode_cell) -ratio_margin $flow(antenna_margin)
  route_changed $reports/${stage}_drc.rpt
  set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
}
set drc [count_violations $reports/${stage}_drc.rpt]

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)

read_routed_parasitics $stage
write_eco_summary $stage "extracted" $::env(FLOW_DEF) $drc

if {$antennas > 0 || $drc > 0} {
  error "$drc router violations and $antennas antenna violations left"
}
