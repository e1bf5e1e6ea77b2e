# Floorplan and scan targets of a placed design, from its DEF and the flow settings

source flow/settings.tcl

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
read_lef $flow(sram_lef)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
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
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core. Filler and decap
# cells of a routed layout take free space and do not count.
set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
set low [expr {$flow(utilization) - $flow(utilization_tolerance)}]
set high [expr {$flow(utilization) + $flow(utilization_tolerance)}]
set figure [format "utilization %.1f%% (%.0f of %.0f um2), target %.0f%% +- %.0f points" \
  [expr {100 * $utilization}] $used $core_area [expr {100 * $flow(utilization)}] [expr {100 * $flow(utilization_tolerance)}]]
if {$utilization < $low || $utilization > $high} {
  fail $figure
} else {
  pass $figure
}

# Macros: four mirrored in the north row, four upright in the south row, the rest in the band
set banks [lsort -dictionary -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne $flow(sram)} continue
  list [$inst getName] $inst
}]]
if {[llength $banks] != $flow(bank_count)} {
  fail "[llength $banks] instances of $flow(sram), expected $flow(bank_count)"
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set third [expr {[$die dy] / 3}]
set rows [dict create north {} middle {} south {}]
foreach entry $banks {
  lassign $entry name inst
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre > [$die yMax] - $third} {
    set row north
    set expected MX
  } elseif {$centre < [$die yMin] + $third} {
    set row south
    set expected R0
  } else {
    set row middle
    set expected {R0 MX}
  }
  dict lappend rows $row $name
  if {$orient ni $expected} {
    fail "macro $name in the $row row has orientation $orient, expected [join $expected { or }]"
  }
}
foreach {row count} [list north 4 south 4 middle [expr {$flow(bank_count) - 8}]] {
  set found [llength [dict get $rows $row]]
  if {$found != $count} {
    fail "$found macros in the $row row, expected $count"
  }
}
pass "macro rows: north [llength [dict get $rows north]], middle [llength [dict get $rows middle]], south [llength [dict get $rows south]]"

# Keep-outs: no cell in a macro's halo or in the write channels
set halo [expr {round($flow(macro_halo) * [$block getDbUnitsPerMicron]) - 1}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "halo of [$inst getName]" \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lappend keepouts [list "north write channel" [$die xMin] [$core yMax] [$die xMax] [$die yMax]]
lappend keepouts [list "south write channel" [$die xMin] [$die yMin] [$die xMax] [$core yMin]]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout label x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      if {$intruders < 10} {
        fail "cell [$inst getName] lies in the $label"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in keep-outs or channels"
} else {
  pass "keep-outs and write channels hold no cells"
}

# Pins by edge
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
  }
  return none
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {patterns edge} $flow(pin_edges) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    fail "pin $name belongs to no group"
    continue
  }
  set edge [edge_of $bterm]
  incr checked
  if {$edge ne $expected} {
    if {$misplaced < 10} {
      fail "pin $name is on the $edge edge, expected $expected"
    }
    incr misplaced
  }
}
if {$misplaced} {
  fail "$misplaced pins off their edge"
} else {
  pass "$checked pins on their edges"
}

# Scan chains
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none {}]
}

# bufinv is an inverter despite its name
proc is_inverter {inst} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  if {[is_inverter $inst]} {
    return 0
  }
  return [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[a-z0-9]*_} [[$inst getMaster] getName]]
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "inst"} {
      return [expr {$kind eq "port" ? $driver : ""}]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The scan inputs and the scan output that a net reaches through repeaters.
# Timing repair may rebuffer with inverter pairs, so inverters are followed
# too, and a load reached through an odd number of them counts as inverted.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list register $inst $inverted]
      } elseif {[is_repeater $inst] || [is_inverter $inst]} {
        set parity [expr {$inverted ^ [is_inverter $inst]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $parity]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
  }
  return $found
}

# A spare flop (spare_*, with its clock on a tie cell) stays off the
# chains and is counted apart. Any other scan cell must be on a chain.
proc is_spare_flop {inst} {
  global flow
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [driver_of $net] kind driver
  return [expr {$kind eq "inst" && [[$driver getMaster] getName] eq $flow(tie_cell)}]
}

set scan_registers 0
set spare_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[is_spare_flop $inst]} {
    lappend spare_flops $inst
  } else {
    incr scan_registers
  }
}
set on_chains [dict create]
set chain_count [expr {$flow(scan_chains_core) + $flow(scan_chains_apb)}]
set stitched 0
set domains_seen {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set end ""
  set visited [dict create]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index: after $length registers the chain reaches [llength $loads] scan inputs or outputs"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$inverted} {
      fail "chain $index: after $length registers the chain passes an odd number of inverters"
      break
    }
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      fail "chain $index loops at [$target getName]"
      break
    }
    dict set visited $target 1
    dict set on_chains $target 1
    incr length
    set domain [clock_port $target]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $index stops at [$target getName], whose output is open"
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    if {$end ne ""} {
      fail "chain $index ends at $end"
    }
    continue
  }
  if {[llength $domains] != 1} {
    fail "chain $index mixes the clock domains [join $domains {, }]"
    continue
  }
  lappend domains_seen [lindex $domains 0]
  incr stitched $length
  pass "chain $index: $length registers on [lindex $domains 0]"
}
set core_chains [llength [lsearch -all $domains_seen clk]]
set apb_chains [llength [lsearch -all $domains_seen pclk]]
if {$core_chains != $flow(scan_chains_core) || $apb_chains != $flow(scan_chains_apb)} {
  fail "chains on clk: $core_chains, on pclk: $apb_chains, expected $flow(scan_chains_core) and $flow(scan_chains_apb)"
}
set spares_on_chains 0
foreach inst $spare_flops {
  if {[dict exists $on_chains $inst]} {
    fail "spare flop [$inst getName] is on a chain"
    incr spares_on_chains
  }
}
if {$stitched != $scan_registers + $spares_on_chains} {
  fail "$stitched of $scan_registers scan registers are on a chain"
} else {
  pass "all $scan_registers scan registers are on a chain"
}
if {[llength $spare_flops]} {
  pass "[llength $spare_flops] spare flops, clock tied, off the chains"
}

# Routing layers
if {$flow(max_routing_layer) ne "met4"} {
  fail "the highest routing layer for signals is $flow(max_routing_layer), expected met4"
} else {
  pass "signals route on $flow(min_routing_layer) to $flow(max_routing_layer)"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
