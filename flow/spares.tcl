# Spare cell clusters on a lattice over the band, after the scan stitch

source flow/common.tcl
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Band between the macro rows, where a bank in the band itself takes
# lattice points out
source flow/band.tcl
set core [$block getCoreArea]
lassign [macro_band $block] band_low band_high band_banks
set halo [um $flow(macro_halo)]
puts [format "spares: band %.2f to %.2f um by %.2f to %.2f um" \
  [microns [$core xMin]] [microns [$core xMax]] [microns $band_low] [microns $band_high]]

# Lattice points
# Each point stands in the middle of a cell of the lattice, so that every
# place of the cell is within half its diagonal of the point.
lassign $flow(spare_lattice) columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($band_high - $band_low) / $rows}]
puts [format "spares: lattice of %d rows of %d, pitch %.1f by %.1f um, half diagonal %.1f um" \
  $rows $columns [microns $pitch_x] [microns $pitch_y] [expr {hypot([microns $pitch_x], [microns $pitch_y]) / 2}]]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($band_low + ($row + 0.5) * $pitch_y)}]
    set blocked ""
    foreach bank $band_banks {
      set box [$bank getBBox]
      if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        set blocked [$bank getName]
      }
    }
    if {$blocked ne ""} {
      puts "spares: point of row $row, column $column falls on $blocked and is left out"
      continue
    }
    lappend points [list $row $column $x $y]
  }
}

# Cells of a cluster
proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Inputs go to the cluster's low tie, resets to its high one. Supplies
# come from the global connection.
proc tie_inputs {inst low high} {
  global flow
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in $flow(spare_high_pins)} {
      $iterm connect $high
    } else {
      $iterm connect $low
    }
  }
}

set row_height [um $flow(row_height)]
set count 0
set index 0
foreach point $points {
  lassign $point row column x y
  set prefix [format "spare_r%d_c%02d" $row $column]
  set kinds $flow(spare_cells)
  if {$index % $flow(spare_clock_gate_every) == 0} {
    lappend kinds $flow(spare_clock_gate)
  }
  incr index

  # Tie cell and its two nets
  set tie [odb::dbInst_create $block [$db findMaster $flow(tie_cell)] ${prefix}_tie]
  set low [spare_net ${prefix}_tie_lo]
  set high [spare_net ${prefix}_tie_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]

  foreach master_name $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the kit"
    }
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    set number 0
    while {[$block findInst ${prefix}_${kind}_$number] ne "NULL"} {
      incr number
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    tie_inputs $inst $low $high
    lappend members $inst
  }

  # Two rows of cells centred on the point, for the legalizer to settle
  set widths [lmap inst $members { [$inst getMaster] getWidth }]
  set half_width [expr {[tcl::mathop::+ {*}$widths] / 4}]
  set left [expr {$x - $half_width}]
  set cursor [list $left $left]
  foreach inst $members {
    set lane [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
    set place_x [lindex $cursor $lane]
    set place_y [expr {$lane == 0 ? $y - $row_height : $y}]
    $inst setLocation [expr {round($place_x)}] [expr {round($place_y)}]
    $inst setPlacementStatus PLACED
    lset cursor $lane [expr {$place_x + [[$inst getMaster] getWidth]}]
    # Repair and the tree builder leave the gates as they are. A flop
    # with dont_touch stops the tree builder, and its tied clock keeps it
    # out of the tree anyway.
    if {[$inst findITerm SCD] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# The legalizer keeps other cells out of a placement region, so a cluster
# whose point lies in one joins the region's group.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]]} continue
      set point [$inst getLocation]
      lassign $point x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "spares: $joined cells join the group [$group getName]"
}

global_connect
puts "spares: [llength $points] clusters, $count cells"

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
