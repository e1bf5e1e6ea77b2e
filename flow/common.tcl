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

# Pins of each group go to their own stretch of one edge
proc place_pins_by_region {regions} {
  global flow
  foreach {patterns region} $regions {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
  place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical)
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
