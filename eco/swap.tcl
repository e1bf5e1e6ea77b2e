# Banned cells of the routed layout replaced by allowed ones

source eco/common.tcl
source eco/procs.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_ODB)]]
set block [ord::get_db_block]

# The frozen layout under the update
# Banned cells have no timing in the updated Liberty, so paths through
# them are not counted here.
read_routed_parasitics ${stage}_start
write_eco_summary ${stage}_start "extracted, frozen layout"

remove_fillers
set before [snapshot_layout]
global_route -start_incremental

# Replacement of each banned cell
#   swap CELLS: the first of CELLS that leaves setup and hold met through
#     the cell, in its place
#   split FIRST SECOND: a two-input FIRST of drive 1 on the two earliest
#     inputs, and SECOND, of the old cell's drive, on its output and the
#     latest input
set replacements {
  sky130_fd_sc_hd__mux4_1 {swap sky130_fd_sc_hd__mux4_2 sky130_fd_sc_hd__mux4_4}
  sky130_fd_sc_hd__xor3_* {split sky130_fd_sc_hd__xor2 sky130_fd_sc_hd__xor2}
  sky130_fd_sc_hd__xnor3_* {split sky130_fd_sc_hd__xor2 sky130_fd_sc_hd__xnor2}
  sky130_fd_sc_hd__dlygate4sd1_1 {swap sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__dlygate4sd3_1}
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "INF" ? 1e30 : $slack}]
}

proc latest_arrival {pin} {
  set latest -1e30
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ni {INF -INF} && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc output_pin {inst} {
  return [sta::find_pin [[output_iterm $inst] getName]]
}

# The first candidate with setup and hold met at the cell's output, else
# the one with the best of the two
proc swap_master {inst candidates} {
  set name [$inst getName]
  set best {}
  set best_slack -1e30
  foreach candidate $candidates {
    if {![$inst swapMaster [find_master $candidate]]} {
      error "$name can not take $candidate"
    }
    set output [output_pin $inst]
    set slack [expr {min([pin_slack $output max], [pin_slack $output min])}]
    if {$slack >= 0} {
      return $candidate
    }
    if {$slack > $best_slack} {
      set best $candidate
      set best_slack $slack
    }
  }
  $inst swapMaster [find_master $best]
  return $best
}

proc split_cell {inst first_cell second_cell} {
  set block [ord::get_db_block]
  set name [$inst getName]
  regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
  set first_master [find_master ${first_cell}_1]
  set second_master [find_master ${second_cell}_$drive]

  # Inputs by arrival at the slow corner, the latest last
  set inputs {}
  foreach pin {A B C} {
    lappend inputs [list $pin [latest_arrival [sta::find_pin $name/$pin]] [[$inst findITerm $pin] getNet]]
  }
  set inputs [lsort -real -index 1 $inputs]
  set output [[output_iterm $inst] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inner [odb::dbNet_create $block ${name}_inner]
  set first [odb::dbInst_create $block $first_master ${name}_first]
  set second [odb::dbInst_create $block $second_master ${name}_second]
  [$first findITerm A] connect [lindex $inputs 0 2]
  [$first findITerm B] connect [lindex $inputs 1 2]
  [output_iterm $first] connect $inner
  [$second findITerm A] connect $inner
  [$second findITerm B] connect [lindex $inputs 2 2]
  [output_iterm $second] connect $output

  # Side by side where the old cell stood
  $first setOrient $orient
  $first setLocation $x $y
  $first setPlacementStatus PLACED
  $second setOrient $orient
  $second setLocation [expr {$x + [$first_master getWidth]}] $y
  $second setPlacementStatus PLACED
  return [list "[$first getName] [$first_master getName] (A B: [lindex $inputs 0 0] [lindex $inputs 1 0])"\
    "[$second getName] [$second_master getName] (B: [lindex $inputs 2 0])"]
}

set changes [open $reports/${stage}_cells.rpt w]
puts $changes "# instance, banned cell, what it became"
foreach inst [banned_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set rule {}
  dict for {pattern replacement} $replacements {
    if {[string match $pattern $master]} {
      set rule $replacement
      break
    }
  }
  if {$rule eq ""} {
    error "$name: no replacement for $master"
  }
  set candidates [lassign $rule kind]
  if {$kind eq "swap"} {
    set result [swap_master $inst $candidates]
    puts $changes "$name $master -> $result in its place"
  } else {
    set result [split_cell $inst {*}$candidates]
    puts $changes "$name $master -> [join $result {, }]"
  }
}
close $changes

set left [banned_instances]
if {[llength $left] > 0} {
  error "[llength $left] banned instances left, first [[lindex $left 0] getName]"
}

# Legal rows, new routes for the changed nets
legalize_changed $before
set rerouted [destroy_changed_wires $before]
global_route -end_incremental
global_connect

set file [open $reports/${stage}_nets.rpt w]
puts $file [join $rerouted \n]
close $file

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)

write_eco_summary $stage "extracted, estimates on the changed nets" $::env(FLOW_DEF)
