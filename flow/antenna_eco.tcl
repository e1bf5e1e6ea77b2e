# Antenna ECO on the routed layout: a diode on each input pin that the
# open antenna check lists, and the nets rerouted

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set block [ord::get_db_block]
set entries {}
set list [open $::env(FLOW_ANTENNA_PINS)]
while {[gets $list line] >= 0} {
  if {[llength $line] == 2} {
    lappend entries $line
  }
}
close $list
puts "antenna eco: [llength $entries] pins"

if {[llength $entries]} {
  set master [[ord::get_db] findMaster $flow(diode_cell)]
  set width [$master getWidth]

  # Every cell already placed stays where it is
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set count 0
  set nets {}
  foreach entry $entries {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set split [string last / $pin_name]
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna eco: no net $net_name or no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # The row point nearest the pin; legalization then finds a free site
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_x [$box yMin] [$row getOrient]]
      }
    }
    lassign $best distance row_x row_y orient
    set diode [odb::dbInst_create $block $master antenna_eco_diode_$count]
    $diode setOrient $orient
    $diode setLocation $row_x $row_y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    puts [format "antenna eco: diode %d on %s for %s, %.1f um from the pin" $count $net_name $pin_name \
      [dbu $distance]]
    lappend nets $net
    incr count
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $flow(min_routing_layer) -top_routing_layer $flow(max_routing_layer) \
    -output_drc $::env(FLOW_REPORTS)/antenna_eco_drc.rpt -verbose 1
}

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
