# Global placement

source flow/common.tcl
load_checkpoint $::env(FLOW_INPUT)
price_workload_power

set_placement_padding -masters $flow(tie_cell) -left 1 -right 1

# Read capture against the macros
# Read data leaves an SRAM half a cycle after the edge and its pins drive
# at most 27.6 fF, so the gate and register behind each read pin go right
# beside that pin, on the band side, before legalization.
proc capture_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend cells $inst
    if {[$inst findITerm SCD] ne "NULL"} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getInst] findITerm SCD] ne "NULL"} {
          lappend cells [$next getInst]
        }
      }
    }
  }
  return $cells
}

# They stay fixed through global placement, which pulls their logic to
# them, and legalization later moves them only to free sites.
set capture {}
foreach bank [find_banks] {
  set box [$bank getBBox]
  set row [um $flow(row_height)]
  set gap [um $flow(macro_halo)]
  foreach iterm [$bank getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set depth 0
    foreach cell [capture_cells [$iterm getNet]] {
      if {[$bank getOrient] eq "MX"} {
        set y [expr {[$box yMin] - $gap - ($depth + 1) * $row}]
      } else {
        set y [expr {[$box yMax] + $gap + $depth * $row}]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend capture $cell
      incr depth
    }
  }
}
puts "global place: [llength $capture] read capture cells beside their SRAM pins"

# Units held to a region of the band, where the level names one
if {[info exists flow(region_units)]} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block east_band]
  lassign $flow(region_box) x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  $region setRegionType $flow(region_type)
  set group [odb::dbGroup_create $region east_band]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $flow(region_units) {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "global place: $members cells of $flow(region_units) held to $flow(region_box)"
}

global_placement -density $flow(place_density) -random_seed $flow(place_seed) -timing_driven

foreach cell $capture {
  $cell setPlacementStatus PLACED
}


save_checkpoint $::env(FLOW_ODB)
