# Spare clusters of a placed or final DEF: mix, ties, area and reach

source flow/settings.tcl

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
read_lef $flow(sram_lef)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A cell with no signal pin (tap, fill, decap) is never part of a fix
proc has_signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

# Clusters by name
set clusters [dict create]
set design_cells {}
set used 0.0
set spare_area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} continue
  set area [area_of $master]
  set used [expr {$used + $area}]
  if {[regexp {^(spare_r[0-9]+_c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
    dict incr kinds [$master getName]
  } elseif {![$master isBlock] && [has_signal_pin $master]} {
    lappend design_cells $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare cells in $::env(CHECK_DEF)"
  puts "spare measure: $failures failures"
  exit 1
}

# Count and area by kind
set spare_count 0
puts [format "%-30s %6s %10s" kind count "area um2"]
foreach master_name [lsort [dict keys $kinds]] {
  set count [dict get $kinds $master_name]
  incr spare_count $count
  set area [expr {$count * [area_of [[ord::get_db] findMaster $master_name]]}]
  puts [format "%-30s %6d %10.1f" [regsub {^sky130_fd_sc_hd__} $master_name {}] $count $area]
}
puts [format "%-30s %6d %10.1f" total $spare_count $spare_area]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization %.2f%% with the spares, %.2f%% without (spares %.0f of %.0f um2)" \
  [expr {100 * $used / $core_area}] [expr {100 * ($used - $spare_area) / $core_area}] $spare_area $core_area]

# Each cluster holds the planned mix, with every input on its own tie
# cell and every output open. A flop's reset is tied high.
set planned [dict create]
foreach master_name [concat $flow(spare_cells) [list $flow(tie_cell)]] {
  dict incr planned $master_name
}
set gated 0
set centres {}
dict for {cluster members} $clusters {
  set mix [dict create]
  set low ""
  set high ""
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    dict incr mix $master_name
    if {$master_name eq $flow(tie_cell)} {
      set low [[$inst findITerm LO] getNet]
      set high [[$inst findITerm HI] getNet]
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $members]
  lappend centres [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  if {[dict exists $mix $flow(spare_clock_gate)]} {
    incr gated
    dict incr mix $flow(spare_clock_gate) -1
    if {[dict get $mix $flow(spare_clock_gate)] == 0} {
      dict unset mix $flow(spare_clock_gate)
    }
  }
  foreach master_name [lsort -unique [concat [dict keys $mix] [dict keys $planned]]] {
    set found [expr {[dict exists $mix $master_name] ? [dict get $mix $master_name] : 0}]
    set wanted [expr {[dict exists $planned $master_name] ? [dict get $planned $master_name] : 0}]
    if {$found != $wanted} {
      fail "$cluster holds $found of $master_name, planned $wanted"
    }
  }
  if {$low eq "" || $low eq "NULL" || $high eq "NULL"} {
    fail "$cluster has no tie cell with both outputs connected"
    continue
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        set wanted [expr {[$mterm getName] in $flow(spare_high_pins) ? $high : $low}]
        if {$net ne $wanted} {
          fail "$pin is not tied to its cluster's [expr {$wanted eq $high ? {high} : {low}}] tie"
        }
      } elseif {[$inst getMaster] ne [[ord::get_db] findMaster $flow(tie_cell)] && $net ne "NULL"} {
        fail "$pin drives [$net getName], where it should be open"
      }
    }
  }
}
pass "[dict size $clusters] clusters of the planned mix, $gated with a clock gate, inputs tied and outputs open"

# Tie nets hold only their own cluster
foreach net [$block getNets] {
  if {![regexp {^(spare_r[0-9]+_c[0-9]+)_tie_(lo|hi)$} [$net getName] -> cluster]} continue
  foreach iterm [$net getITerms] {
    if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
      fail "[$net getName] reaches [[$iterm getInst] getName]"
    }
  }
}

# Band between the macro rows, less the halos, as the lattice takes it
source flow/band.tcl
lassign [macro_band $block] band_low band_high

# Reach: from the centre of every design cell to the centre of its
# nearest cluster, straight-line
set worst 0.0
set worst_cell ""
set worst_cluster ""
set outside 0
set outside_worst 0.0
set inside 0
foreach inst $design_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  set nearest_cluster ""
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  set nearest [microns $nearest]
  if {$y >= $band_low && $y <= $band_high} {
    incr inside
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] [microns $x] [microns $y]]
      set worst_cluster $nearest_cluster
    }
  } else {
    incr outside
    set outside_worst [expr {max($outside_worst, $nearest)}]
  }
}
set figure [format "largest distance from a cell of the band to its nearest cluster %.1f um, bound %.0f um (%d cells; %s, nearest %s)" \
  $worst $flow(spare_reach) $inside $worst_cell $worst_cluster]
if {$inside == 0} {
  fail "no design cell in the band"
} elseif {$worst > $flow(spare_reach)} {
  fail $figure
} else {
  pass $figure
}
puts [format "outside the band: %d cells in the channels between banks and beside them, largest distance %.1f um (not bound)" \
  $outside $outside_worst]

if {$failures} {
  puts "spare measure: $failures failures"
  exit 1
}
puts "spare measure: passed"
