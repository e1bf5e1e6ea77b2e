# Port buffers, electrical repair, detailed placement and placed timing

source flow/common.tcl
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Every endpoint constrained and every register clocked, now that the
# chains close the scan inputs
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints or unclocked registers"
}

# Macros on the manufacturing grid, inside the die and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [[ord::get_db_block] getDieArea]
set boxes {}
foreach inst [find_banks] {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] reaches outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed in place"
  }
  foreach other $boxes {
    lassign $other name other_box
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] $box]
}

set_placement_padding -masters $flow(tie_cell) -left 1 -right 1
set_dont_use $flow(dont_use)

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 [get_lib_pins */$flow(tie_cell)/LO]
repair_tie_fanout -separation 2 [get_lib_pins */$flow(tie_cell)/HI]

detailed_placement

# Legalization moves port buffers next to their pins, which stretches the
# nets behind them, so the electrical repair runs once more.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner, with the derates of the SDC
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
set summary [open $reports/placed_summary.rpt w]
puts $summary "corner $flow(report_corner)"
puts $summary "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $summary
report_wns
report_tns
report_design_area

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
