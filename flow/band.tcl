# Band between the macro rows

# Returns the band's lower and upper edge in database units, less the
# macro halo, and the banks that stand in the band itself. A bank belongs
# to the south or north row when its middle lies in the die's lower or
# upper third.
proc macro_band {block} {
  global flow
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set third [expr {[$die dy] / 3}]
  set low [$core yMin]
  set high [$core yMax]
  set band_banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(sram)} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < [$die yMin] + $third} {
      set low [expr {max($low, [$box yMax])}]
    } elseif {$middle > [$die yMax] - $third} {
      set high [expr {min($high, [$box yMin])}]
    } else {
      lappend band_banks $inst
    }
  }
  set halo [expr {round($flow(macro_halo) * [$block getDbUnitsPerMicron])}]
  return [list [expr {$low + $halo}] [expr {$high - $halo}] $band_banks]
}
