# Power of a saved layout stage at the switching activity of a simulation

source flow/common.tcl

set stage $::env(POWER_STAGE)
set out $::env(POWER_DIR)
file mkdir $out

# Typical corner alone
if {[info exists ::env(POWER_CELL_LIB)] && $::env(POWER_CELL_LIB) ne ""} {
  set cell_lib $::env(POWER_CELL_LIB)
} else {
  set cell_lib [lindex [dict get $flow(view_corners) typical] 1]
}
read_liberty $cell_lib
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_ODB)

# A cell with signal pins and no Liberty view would be left out of the sum
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
set missing {}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins > 0 && [get_lib_cells -quiet */$name] eq ""} {
    lappend missing $name
  }
}
if {$missing ne ""} {
  error "no Liberty view in $cell_lib for [join $missing {, }]"
}

# Clocks are propagated from the clock tree on
set number 0
regexp {^(\d+)_} $stage -> number
set ::clock_tree_built [expr {$stage eq "final" || $number >= 8}]
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_layers

# Parasitics: extracted for a routed layout, estimated before
if {$stage eq "final"} {
  read_spef $::env(POWER_SPEF)
} elseif {$number >= 10} {
  extract_parasitics -ext_model_file [dict get $flow(extraction_rules) typical]
  write_spef $out/$stage.spef
  read_spef $out/$stage.spef
} else {
  if {[info exists ::env(POWER_WIRE_RC)] && $::env(POWER_WIRE_RC) ne ""} {
    source $::env(POWER_WIRE_RC)
  } else {
    source $flow(wire_rc)
  }
  if {$number == 9} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Clock gates and the buffers behind them
# Every pin there must take the simulated activity. The timer gives the
# free-running clock's toggle rate to pins of the clock network that carry
# no activity of their own, which would hide what the gates save.
set gated_drivers {}
foreach cell [get_cells *] {
  if {[get_property $cell is_clock_gate]} {
    lappend gated_drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set gated_pins 0
set wrong {}
while {[llength $gated_drivers] > 0} {
  set gated_drivers [lassign $gated_drivers driver]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  foreach pin [concat [list $driver] [get_pins -of_objects $net -filter "direction == input"]] {
    incr gated_pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ne "saif"} {
      lappend wrong "[get_full_name $pin] ($origin)"
    }
    set cell [get_cells -of_objects $pin]
    if {$pin ne $driver && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend gated_drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
puts "gated clock pins: $gated_pins"
if {$wrong ne ""} {
  error "[llength $wrong] pins behind clock gates lack their simulated activity: [join [lrange $wrong 0 9] {, }]"
}

# Every other pin takes the simulation's activity, or the clock's
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts "pin activities by source: $origins"
foreach origin [dict keys $origins] {
  if {$origin ni {saif clock constant}} {
    error "[dict get $origins $origin] pins have no simulated activity (source $origin)"
  }
}

report_power -digits 4 > $out/power.rpt

# Per-instance table
set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt
set report [open $out/instances.rpt]
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set rows 0
while {[gets $report line] >= 0} {
  if {![regexp {^\s*([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+(\S+)\s*$} $line \
          -> internal switching leakage total name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  puts $table [join [list $name [dict get $cell_of $name] $internal $switching $leakage $total] \t]
  incr rows
}
close $report
close $table
if {$rows != [dict size $cell_of]} {
  error "instance table holds $rows of [dict size $cell_of] instances"
}
puts "instance table: $rows instances"
