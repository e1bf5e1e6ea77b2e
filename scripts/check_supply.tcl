# Supply connections of a layout database, on its own or sourced by a flow stage

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
}

set supply_block [ord::get_db_block]
set supply_failures {}

# Every supply pin on a supply net
set open_pins 0
foreach inst [$supply_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set problem "is on no net"
    } elseif {[$net getSigType] ne $type} {
      set problem "is on [$net getName], which is not a [string tolower $type] net"
    } else {
      continue
    }
    if {$open_pins < 10} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] $problem"
    }
    incr open_pins
  }
}
if {$open_pins} {
  lappend supply_failures "$open_pins supply pins not connected to a supply net"
}

# Supply nets with a port and in one piece
set supply_nets {}
foreach net [$supply_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
set supply_types [lmap net $supply_nets { $net getSigType }]
foreach type {POWER GROUND} {
  if {$type ni $supply_types} {
    lappend supply_failures "no [string tolower $type] net"
  }
}
foreach net $supply_nets {
  set name [$net getName]
  if {![llength [$net getBTerms]]} {
    lappend supply_failures "$name has no port"
  }
  if {[catch { check_power_grid -net $name } message]} {
    lappend supply_failures "$name is not in one piece: $message"
  }
}

if {[llength $supply_failures]} {
  foreach failure $supply_failures {
    puts "supply: $failure"
  }
  error "supply check failed"
}
puts "supply: every supply pin is on [join [lmap net $supply_nets { $net getName }] { or }], each net in one piece"
