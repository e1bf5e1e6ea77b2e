# Shared by every layout stage

source flow/settings.tcl

set_thread_count $::env(FLOW_THREADS)

proc read_timing_views {} {
  global flow
  read_liberty $flow(slow_lib)
  read_liberty $::env(FLOW_SRAM_LIB)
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
  source $flow(platform_dir)/setRC.tcl
}

proc set_layers {} {
  global flow
  set_routing_layers -signal $flow(min_routing_layer)-$flow(max_routing_layer)
}

proc load_checkpoint {odb} {
  read_timing_views
  read_db $odb
  read_constraints
  set_layers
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
