# Port buffers, electrical repair, detailed placement and placed timing

source flow/common.tcl
load_checkpoint $::env(FLOW_INPUT)
price_workload_power

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Every endpoint constrained and every register clocked, now that the
# chains close the scan inputs. Spare flops have their clock tied low and
# are the only registers allowed to go unclocked.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
set findings 0
set spare_pins 0
foreach line [split $unconstrained \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (are|is) [0-9]+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $line]} {
    continue
  }
  if {[regexp {^spare_[^/ ]+/CLK$} $line]} {
    incr spare_pins
  } else {
    incr findings
  }
}
if {$findings} {
  puts $unconstrained
  error "unconstrained endpoints or unclocked registers"
}
if {$spare_pins} {
  puts "spare flops left unclocked: $spare_pins"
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
# Each corner has its own copy of the tie cell; either serves
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$flow(tie_cell)/LO] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$flow(tie_cell)/HI] 0]

detailed_placement

# Legalization moves port buffers next to their pins, which stretches the
# nets behind them, so the electrical repair runs once more.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Setup repair at the slow corner, on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(place_setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_timing_reports placed
report_workload_power $::env(FLOW_POWER_VCD) $::env(FLOW_POWER_SCOPE) slow $reports/placed_power.rpt
report_wns
report_tns
report_design_area

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
