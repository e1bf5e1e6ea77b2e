# Shared by every layout stage

source flow/settings.tcl

set_thread_count $::env(FLOW_THREADS)

# Options that only the layout tool has come from its hook file
proc route_first_options {nets} {
  return {}
}
proc use_power_test {vcd scope} {
}
proc report_workload_power {vcd scope scene file} {
  report_power -corner $scene > $file
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Both corners in every session: setup is repaired at the slow one and
# hold at the fast one. The SRAM has a typical view only, which serves both.
proc read_timing_views {} {
  global flow
  define_corners {*}[dict keys $flow(corners)]
  dict for {corner lib} $flow(corners) {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $::env(FLOW_SRAM_LIB)
  }
}

proc read_constraints {} {
  global flow
  # A constraint that matches nothing is an error here, not a warning
  foreach sdc $::env(FLOW_SDC) {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
      error "$sdc holds a constraint that matches nothing"
    }
  }
  source $flow(wire_rc)
}

proc set_layers {} {
  global flow
  set_routing_layers -signal $flow(min_routing_layer)-$flow(max_routing_layer) \
    -clock $flow(min_clock_routing_layer)-$flow(max_routing_layer)
}

proc load_checkpoint {odb} {
  read_timing_views
  read_db $odb
  read_constraints
  set_layers
}

# The workload's port activity, from global placement on
proc price_workload_power {} {
  if {[info exists ::env(FLOW_POWER_VCD)] && $::env(FLOW_POWER_VCD) ne ""} {
    use_power_test $::env(FLOW_POWER_VCD) $::env(FLOW_POWER_SCOPE)
  }
}

proc save_checkpoint {odb {def ""}} {
  write_db $odb
  if {$def ne ""} {
    write_def $def
  }
}

# The SRAMs in the order of the bank index in their instance names
proc find_banks {} {
  global flow
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $flow(sram)} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Each pin where the committed pin order puts it: edge, order, name,
# center x and y in um, layer. The shapes are those of release 1.0's pins:
# 0.14 by 0.485 um on the vertical layer and 0.8 by 0.3 um on the
# horizontal one, each reaching the die's edge.
proc place_pins_from_order {file} {
  global flow
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set width [dict create $flow(pin_layer_vertical) [um 0.14] $flow(pin_layer_horizontal) [um 0.3]]
  set depth [dict create $flow(pin_layer_vertical) [um 0.485] $flow(pin_layer_horizontal) [um 0.8]]
  set order [open $file]
  set count 0
  while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge index name x y layer_name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin order names $name, which the netlist does not have"
    }
    set layer [$tech findLayer $layer_name]
    set half [expr {[dict get $width $layer_name] / 2}]
    set reach [dict get $depth $layer_name]
    set x [um $x]
    set y [um $y]
    switch $edge {
      north { set box [list [expr {$x - $half}] [expr {[$die yMax] - $reach}] [expr {$x + $half}] [$die yMax]] }
      south { set box [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $reach}]] }
      west  { set box [list [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + $reach}] [expr {$y + $half}]] }
      east  { set box [list [expr {[$die xMax] - $reach}] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]] }
      default { error "pin order puts $name on no edge: $edge" }
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
    incr count
  }
  close $order
  set ports [llength [$block getBTerms]]
  if {$count != $ports} {
    error "pin order places $count pins of $ports"
  }
  puts "pins: $count placed from $file"
}

# Figures of a stage, one per line, for the run table
proc write_summary {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
  set cells 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set summary [open $path w]
  puts $summary "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $summary "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  puts $summary "cells $cells"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]"
  close $summary
}

# Paths and limits of a stage at both corners
proc write_timing_reports {stage} {
  set reports $::env(FLOW_REPORTS)
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  write_summary $reports/${stage}_summary.rpt
}
