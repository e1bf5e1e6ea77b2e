# Clock arrivals of the final layout at one corner: bank clock pins, read-data capture flops and the other flops of clk

source flow/settings.tcl
set corner $::env(ARRIVALS_CORNER)
set final $::env(ARRIVALS_FINAL_DIR)
lassign [dict get $flow(view_corners) $corner] corner_name cell_lib

read_liberty $cell_lib
read_liberty $::env(ARRIVALS_SRAM_LIB)
read_db $final/malanga_ewa.odb
set ::clock_tree_built 1
foreach sdc $::env(ARRIVALS_SDC) {
  read_sdc $sdc
}
read_spef $final/malanga_ewa_$corner.spef

proc spread {label pins} {
  set times [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set count [llength $times]
  if {$count == 0} {
    error "no pins for $label"
  }
  puts [format "%-28s %5d pins  %.3f to %.3f ns, median %.3f" $label $count \
    [lindex $times 0] [lindex $times end] [lindex $times [expr {$count / 2}]]]
}

set bank_pins [get_pins *u_sram/clk*]
set capture_pins {}
set other_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  if {[string match "*u_bank.read_data*" $name]} {
    lappend capture_pins $pin
  } elseif {![string match "*u_sram*" $name]} {
    lappend other_pins $pin
  }
}
puts "clk arrivals at $corner_name"
spread "bank clock pins" $bank_pins
spread "read-data capture flops" $capture_pins
spread "other clk flops" $other_pins
