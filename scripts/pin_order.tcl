# Pin order by edge of the final layout, for the neighbors of the block
#
# Each edge lists its pins in order along the edge (north and south from
# west to east, west and east from south to north), with the pin's centre
# in um from the die's lower left corner and its layer.

source flow/settings.tcl
read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
read_lef $::env(PIN_ORDER_SRAM_LEF)
read_def $::env(PIN_ORDER_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]

set pins {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
      dict lappend pins north [list [$bterm getName] $x $y $layer $x]
    } elseif {[$box yMin] == [$die yMin]} {
      dict lappend pins south [list [$bterm getName] $x $y $layer $x]
    } elseif {[$box xMin] == [$die xMin]} {
      dict lappend pins west [list [$bterm getName] $x $y $layer $y]
    } elseif {[$box xMax] == [$die xMax]} {
      dict lappend pins east [list [$bterm getName] $x $y $layer $y]
    } else {
      puts "pin_order: [$bterm getName] is on no edge"
      exit 1
    }
  }
}

set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# $::env(PIN_ORDER_NAME) pin order, written by scripts/pin_order.tcl from the final layout: edge, order, pin, x um, y um, layer"
puts $out [format "# die %.3f x %.3f um" [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}]]
foreach edge {north west east south} {
  set order 0
  foreach entry [lsort -real -index 4 [dict get $pins $edge]] {
    lassign $entry name x y layer
    puts $out [format "%-5s %4d  %-16s %10.3f %10.3f  %s" $edge $order $name $x $y $layer]
    incr order
  }
}
close $out
puts "pin_order: wrote $::env(PIN_ORDER_FILE)"
