# Scan swap: every flop becomes its scan twin, shift enable on scan_en

source flow/common.tcl
read_timing_views
read_db $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
array set scan_twin $flow(scan_flop_map)

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set flops {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    lappend flops $inst
  } elseif {![string match *sdlclkp* $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing]} {
  error "no scan twin for [llength $missing] registers: [lrange $missing 0 9]"
}

# The scan data input stays open until the chains are stitched by place
set count 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  incr count
}
global_connect
puts "scan swap: $count registers replaced by scan flops"

save_checkpoint $::env(FLOW_ODB)
