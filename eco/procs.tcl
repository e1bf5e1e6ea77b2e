# Shared by the ECO stages

# Estimates for every net, then the extracted wires at each corner over
# them. Nets without wires keep their estimates.
proc read_routed_parasitics {stage} {
  global flow
  estimate_parasitics -global_routing
  set spef_dir [file dirname $::env(FLOW_ODB)]
  dict for {corner rules} $flow(extraction_rules) {
    if {![dict exists $flow(corners) $corner]} continue
    extract_parasitics -ext_model_file $rules
    write_spef $spef_dir/${stage}_$corner.spef
  }
  dict for {corner lib} $flow(corners) {
    read_spef -corner $corner $spef_dir/${stage}_$corner.spef
  }
}

proc is_banned {master_name} {
  global flow
  foreach pattern $flow(banned_cells) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Masters, places and connections before an edit
proc snapshot_layout {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_place $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[is_signal_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Cells that are new, or have another master, place or orientation
proc changed_instances {snapshot} {
  set cells [dict get $snapshot cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_place $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets whose pins changed or moved
proc changed_nets {snapshot} {
  set nets [dict get $snapshot nets]
  set changed {}
  foreach inst [changed_instances $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal_net $net]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![is_signal_net $net]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# Only new and changed cells move: every other placed cell is locked
# while the rows are legalized, and placed again after.
proc legalize_changed {snapshot} {
  set changed [changed_instances $snapshot]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the changed nets go, so that the router takes them anew
proc destroy_changed_wires {snapshot} {
  set names {}
  foreach net [changed_nets $snapshot] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  return [lsort $names]
}

# Figures of a stage, with the changes of its DEF against the frozen
# layout, written beside the flow's own and printed
proc write_eco_summary {stage parasitics {def ""} {drc ""}} {
  global flow
  set reports $::env(FLOW_REPORTS)
  set path $reports/${stage}_summary.rpt
  write_summary $path
  set summary [open $path a]
  puts $summary "parasitics $parasitics"
  puts $summary "banned_instances [llength [banned_instances]]"
  foreach {corner side check} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    puts $summary "${corner}_${check}_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]"
    puts $summary "${corner}_${check}_tns_ns\
      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]"
  }
  if {$drc ne ""} {
    puts $summary "router_drc $drc"
  }
  close $summary
  if {$def ne ""} {
    exec python3 eco/layout_changes.py $::env(ECO_FROZEN_DEF) $def \
      --ignore {*}$flow(fill_cells) --details $reports/${stage}_changes.rpt >> $path
  }
  set summary [open $path]
  puts "$stage summary\n[read $summary]"
  close $summary
}
