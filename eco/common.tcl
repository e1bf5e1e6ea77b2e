# The foundry's kit update over the frozen flow's settings

source flow/common.tcl

set eco_kit $::env(ECO_KIT_DIR)

# Liberty without the banned cells
set flow(slow_lib) $eco_kit/sky130_fd_sc_hd__ss_100C_1v60.lib
set flow(fast_lib) $eco_kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
set flow(corners) [dict create slow $flow(slow_lib) fast $flow(fast_lib)]
set flow(view_corners) [dict create \
  slow [list ss_100C_1v60 $flow(slow_lib)] \
  typical [list tt_025C_1v80 $eco_kit/sky130_fd_sc_hd__tt_025C_1v80.lib] \
  fast [list ff_n40C_1v95 $flow(fast_lib)]]

# Extraction rules with the raised wire capacitance
set flow(extraction_rules) [dict create \
  slow $eco_kit/rules.openrcx.sky130A.max.calibre \
  typical $eco_kit/rules.openrcx.sky130A.nom.calibre \
  fast $eco_kit/rules.openrcx.sky130A.min.calibre]

# Banned cells, as name patterns
set flow(banned_cells) {}
set file [open eco/banned_cells.txt]
foreach line [split [read $file] \n] {
  set pattern [string trim [lindex [split $line #] 0]]
  if {$pattern ne ""} {
    lappend flow(banned_cells) $pattern
  }
}
close $file
lappend flow(dont_use) {*}$flow(banned_cells)

# The same constraints, with the estimates' wire values of the update
proc read_constraints {} {
  global flow eco_kit
  foreach sdc $::env(FLOW_SDC) {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
      error "$sdc holds a constraint that matches nothing"
    }
  }
  source $eco_kit/setRC.tcl
}
