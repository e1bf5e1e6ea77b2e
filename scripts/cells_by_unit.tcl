# Cells and registers of a synthesized netlist by unit

set netlist [lindex $argv 0]
set file [open $netlist]
set cells [dict create]
set registers [dict create]
set macros [dict create]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
  set unit [lindex [split $name .] 0]
  if {[string match _* $unit] || $unit eq $name} {
    set unit (top)
  }
  dict incr cells $unit
  if {[regexp {__s?e?df} $master]} {
    dict incr registers $unit
  }
  if {[string match sky130_sram_* $master]} {
    dict incr macros $unit
  }
}
close $file

set total_cells 0
set total_registers 0
puts [format "%-24s %8s %10s %7s" unit cells registers macros]
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  set rams [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
  puts [format "%-24s %8d %10d %7d" $unit $count $flops $rams]
  incr total_cells $count
  incr total_registers $flops
}
puts [format "%-24s %8d %10d" total $total_cells $total_registers]
