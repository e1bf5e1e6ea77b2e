# Scan stitch by place: chains 0 to 7 on clk, chain 8 on pclk

source flow/common.tcl
read_timing_views
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]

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

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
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

proc is_register {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# A synchronizer's first stage takes its data from a tie, from nothing, or
# from a register of the other clock.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "none"} {
    return 1
  }
  if {$kind eq "port"} {
    return 0
  }
  while {![is_register $driver]} {
    set master [[$driver getMaster] getName]
    if {[string match *conb* $master]} {
      return 1
    }
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    lassign [driver_of $net] kind driver
    if {$kind ne "inst"} {
      return 0
    }
  }
  return [expr {[clock_port $driver] ne $domain}]
}

# Registers by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "register [$inst getName] is clocked from '$port', which has no scan chain"
  }
  set location [$inst getLocation]
  dict lappend domains $port [list [dbu [lindex $location 0]] [dbu [lindex $location 1]] $inst]
}

# Chains of one domain in stripes from west to east, each in a serpentine
# from south to north through bands of the stripe
proc order_chains {registers count} {
  global flow
  set registers [lsort -real -index 0 $registers]
  set total [llength $registers]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach entry [lrange $registers $first $last] {
      lassign $entry x y inst
      set band [expr {int($y / $flow(scan_band_height))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend stripe [list $band $along $inst]
    }
    # lsort is stable, so the second sort keeps the order along each band
    set stripe [lsort -real -index 1 $stripe]
    set stripe [lsort -integer -index 0 $stripe]
    lappend chains [lmap entry $stripe { lindex $entry 2 }]
  }
  return $chains
}

set chains [concat \
  [order_chains [dict get $domains clk] $flow(scan_chains_core)] \
  [order_chains [dict get $domains pclk] $flow(scan_chains_apb)]]
set chain_domains [concat [lrepeat $flow(scan_chains_core) clk] [lrepeat $flow(scan_chains_apb) pclk]]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set record [open $::env(FLOW_SCAN_CHAINS) w]
set index 0
foreach chain $chains domain $chain_domains {
  # No chain ends on a synchronizer's first stage, so the scan output
  # never samples a register that takes unrelated data.
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [is_first_stage [lindex $chain $end] $domain]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [net_of [$inst findITerm Q] "scan_chain_${index}_$position"]
    puts $record "$index $domain $position [$inst getName]"
    incr position
  }

  # The scan output was tied low until now
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      if {[llength [lmap iterm [$tie getITerms] { if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { set iterm } else continue }]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  $scan_out connect $previous
  puts "scan stitch: chain $index on $domain, [llength $chain] registers, ends at [[lindex $chain end] getName]"
  incr index
}
close $record

save_checkpoint $::env(FLOW_ODB)
