# Floorplan: outline, macros, channels, pins and taps

source flow/common.tcl

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
read_lef $flow(sram_lef)
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints

set block [ord::get_db_block]

# Areas of the netlist
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# Taps stand one site wide every two tap distances along each row, so they
# take a fixed share of the rows, which are the core less the macros.
set tap_master [[ord::get_db] findMaster $flow(tap_cell)]
set tap_share [expr {[dbu [$tap_master getWidth]] / (2.0 * $flow(tap_distance))}]
set core_area [expr {($macro_area * (1.0 - $tap_share) + $cell_area * (1.0 + $flow(growth_allowance)))
                     / ($flow(utilization) - $tap_share)}]
set core_width [expr {sqrt($core_area * $flow(aspect_ratio))}]
set core_height [expr {$core_area / $core_width}]

# The outline is frozen from RTL freeze on, so that a later netlist keeps
# the floorplan. The sizing above is then only reported.
if {[info exists flow(core_sites)]} {
  puts [format "floorplan: the netlist asks for a core of %.1f x %.1f um; the frozen core is %d sites by %d rows" \
    $core_width $core_height $flow(core_sites) $flow(core_rows)]
  set core_width [expr {$flow(core_sites) * $flow(site_width)}]
  set core_height [expr {$flow(core_rows) * $flow(row_height)}]
}

set banks [find_banks]
if {[llength $banks] != $flow(bank_count)} {
  error "expected $flow(bank_count) $flow(sram) instances, found [llength $banks]"
}

# Four banks in each outer row, and a ninth, where ROWS is 8, at the west
# end of the middle band
if {$flow(bank_count) == 9} {
  set west_bank [lindex $banks 0]
  set north_banks [lrange $banks 1 4]
  set south_banks [lrange $banks 5 8]
} elseif {$flow(bank_count) == 8} {
  set west_bank {}
  set north_banks [lrange $banks 0 3]
  set south_banks [lrange $banks 4 7]
} else {
  error "the floorplan holds eight or nine banks, not $flow(bank_count)"
}
set sram_master [[lindex $banks 0] getMaster]
set macro_width [dbu [$sram_master getWidth]]
set macro_height [dbu [$sram_master getHeight]]

# The rows of four macros, with logic east of them, and a middle band at
# least one macro high with room around it bound the outline from below.
set least_width [expr {4 * $macro_width + 5 * $flow(macro_spacing)}]
set least_height [expr {2 * $macro_height + $flow(least_band) + 4 * $flow(macro_spacing)}]
if {$core_width < $least_width} {
  puts "floorplan: width raised from [format %.1f $core_width] to [format %.1f $least_width] um for the macro rows"
  set core_width $least_width
}
if {$core_height < $least_height} {
  puts "floorplan: height raised from [format %.1f $core_height] to [format %.1f $least_height] um for the middle band"
  set core_height $least_height
}

set site $flow(site_width)
set row $flow(row_height)

# SRAM edges
# Each SRAM's upper edge lies at the edge offset above a multiple of the
# grid step, where columns of these macros were seen to route. The outer
# rows take the place of that kind nearest to the core's edge, so they
# stand within half a step of it.
proc nearest_on_grid {top} {
  global flow
  set steps [expr {round(($top - $flow(macro_edge_offset)) / $flow(macro_edge_step))}]
  return [expr {$steps * $flow(macro_edge_step) + $flow(macro_edge_offset)}]
}

# The write channels lie between the core and the die, outside the rows
set core_lx [expr {ceil($flow(die_margin) / $site) * $site}]
set core_ly [expr {ceil(($flow(die_margin) + $flow(write_channel)) / $row) * $row}]
set core_ux [expr {$core_lx + round($core_width / $site) * $site}]
set core_uy [expr {$core_ly + round($core_height / $row) * $row}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $flow(site)
source $flow(platform_dir)/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.2f mm2), die %.1f x %.1f um" \
  $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) / 1e6}] $die_ux $die_uy]

proc on_site {x} {
  global flow core_lx
  return [expr {$core_lx + round(($x - $core_lx) / $flow(site_width)) * $flow(site_width)}]
}

proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set south_top [nearest_on_grid [expr {$core_ly + $macro_height}]]
set south_y [expr {$south_top - $macro_height}]
set north_top [nearest_on_grid $core_uy]
set north_y [expr {$north_top - $macro_height}]
set pitch [expr {$macro_width + $flow(macro_spacing)}]

# North row, mirrored so that the read pins face the band
foreach inst $north_banks column {0 1 2 3} {
  set x [on_site [expr {$core_lx + $column * $pitch}]]
  place_bank $inst $x $north_y MX
}

# South row, read pins facing the band
foreach inst $south_banks column {0 1 2 3} {
  set x [on_site [expr {$core_lx + $column * $pitch}]]
  place_bank $inst $x $south_y R0
}

# West bank, if any, above the bypass corridor
set band_bottom $south_top
set band_top $north_y
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
if {$west_bank ne {}} {
  set west_top [nearest_on_grid [expr {$band_middle + $macro_height / 2.0 + $flow(bank0_lift)}]]
  set west_y [expr {$west_top - $macro_height}]
  place_bank $west_bank $core_lx $west_y R0
}

foreach inst $banks {
  set box [$inst getBBox]
  puts [format "floorplan: %-50s %-3s at %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [dbu [$box xMin]] [dbu [$box yMin]]]
}

# Port-0 clock pins
# clk0 sits on each macro's west edge. For a bank with a channel to its
# west, the port-0 gate goes in that channel level with the pin. The
# western banks face the core's edge, so their gates go at the band's edge.
proc write_clock_box {bank} {
  return [[$bank findITerm clk0] getBBox]
}

proc row_floor {y} {
  global core_ly row
  return [expr {$core_ly + floor(($y - $core_ly) / $row) * $row}]
}

set gate_rows 4

# Channels between neighbouring macros
# Soft blockages keep logic out of the gaps, where global routing crowds
# at their mouths, and still let repair put buffers there. Each is cut
# where the port-0 gate of the bank east of it stands.
foreach bank_row [list $north_banks $south_banks] {
  foreach left_bank [lrange $bank_row 0 end-1] right_bank [lrange $bank_row 1 end] {
    set left [$left_bank getBBox]
    set right [$right_bank getBBox]
    set pin [write_clock_box $right_bank]
    set window_ly [um [row_floor [expr {[dbu [$pin yMin]] - ($gate_rows / 2) * $row}]]]
    set window_uy [expr {$window_ly + [um [expr {$gate_rows * $row}]]}]
    foreach {ly uy} [list [$left yMin] $window_ly $window_uy [$left yMax]] {
      if {$uy > $ly} {
        set gap [odb::dbBlockage_create $block [$left xMax] $ly [$right xMin] $uy]
        $gap setSoft
      }
    }
  }
}

# Taps, with rows cut round each macro by its halo
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# Port-0 gates, fixed before placement
proc overlaps_placed {block lx ly ux uy} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      return 1
    }
  }
  return 0
}

# From the wanted spot, step away from the pin one site at a time until
# the gate clears the taps
proc fix_gate {gate x y step} {
  global block flow
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set lx [um [on_site $x]]
  set ly [um $y]
  # The gate takes its row's orientation, or its supply pins miss the rails
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $ly} {
      set orient [$row getOrient]
      break
    }
  }
  for {set tries 0} {$tries < 100} {incr tries} {
    if {![overlaps_placed $block $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]} {
      $gate setOrient $orient
      $gate setLocation $lx $ly
      $gate setPlacementStatus FIRM
      return
    }
    incr lx [um [expr {$step * $flow(site_width)}]]
  }
  error "no free site for [$gate getName] near $x $y"
}

foreach bank $banks {
  set gate_name [string map {u_sram u_write_gate.u_icg} [$bank getName]]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no port-0 clock gate $gate_name"
  }
  set box [$bank getBBox]
  set pin [write_clock_box $bank]
  set gate_width [dbu [[$gate getMaster] getWidth]]
  if {$bank eq $west_bank} {
    # below the ninth bank, whose west edge is the core's
    set x [expr {[dbu [$box xMin]] + $flow(macro_halo)}]
    set y [row_floor [expr {[dbu [$box yMin]] - $flow(macro_halo) - $row}]]
    set step 1
  } elseif {[dbu [$box xMin]] - $core_lx > $flow(macro_halo) + $gate_width} {
    # in the channel, against the halo, on the pin's row
    set x [expr {[dbu [$box xMin]] - $flow(macro_halo) - $gate_width}]
    set y [row_floor [dbu [$pin yMin]]]
    set step -1
  } elseif {[$bank getOrient] eq "MX"} {
    # below a north bank, in the band's top row
    set x [expr {[dbu [$box xMin]] + $flow(macro_halo)}]
    set y [row_floor [expr {[dbu [$box yMin]] - $flow(macro_halo) - $row}]]
    set step 1
  } else {
    # above a south bank, in the band's bottom row
    set x [expr {[dbu [$box xMin]] + $flow(macro_halo)}]
    set y [expr {[row_floor [expr {[dbu [$box yMax]] + $flow(macro_halo)}]] + $row}]
    set step 1
  }
  fix_gate $gate $x $y $step
  set placed [$gate getBBox]
  puts [format "floorplan: %-40s at %8.2f %8.2f, %6.1f um from clk0" $gate_name \
    [dbu [$placed xMin]] [dbu [$placed yMin]] \
    [expr {abs([dbu [$placed xMax]] - [dbu [$pin xMin]]) + abs([dbu [$placed yMin]] - [dbu [$pin yMin]])}]]
}

# Pins
# Every pin keeps the position, layer and order of release 1.0, which the
# chip's floorplan and the neighbors' pin orders are built on.
place_pins_from_order $flow(pin_order_file)

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
