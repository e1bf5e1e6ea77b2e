# Clock arrivals of the final layout at one corner: bank clock pins, read-data capture flops and the other flops of clk, and each bank's gated port clocks

source flow/settings.tcl
set corner $::env(ARRIVALS_CORNER)
set final $::env(ARRIVALS_FINAL_DIR)
lassign [dict get $flow(view_corners) $corner] corner_name cell_lib

read_liberty $cell_lib
read_liberty $::env(ARRIVALS_SRAM_LIB)
read_db $final/$::env(ARRIVALS_NAME).odb
set ::clock_tree_built 1
foreach sdc $::env(ARRIVALS_SDC) {
  read_sdc $sdc
}
read_spef $final/$::env(ARRIVALS_NAME)_$corner.spef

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
spread "bank write clocks (clk0)" [get_pins *u_sram/clk0]
spread "bank read clocks (clk1)" [get_pins *u_sram/clk1]
spread "read-data capture flops" $capture_pins
spread "other clk flops" $other_pins

# Each port's gate, the routed length of its gated net and the arrival at
# the macro's pin
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
puts [format "%-30s %-5s %10s %10s %10s" bank port "gate-pin" "net um" "arrival"]
foreach sram [lsort -dictionary [get_cells -hierarchical *u_sram]] {
  set bank [string map {.u_sram {}} [get_full_name $sram]]
  foreach {port gate} {clk0 u_write_gate clk1 u_read_gate} {
    set pin [get_pins [get_full_name $sram]/$port]
    set sram_inst [$block findInst [get_full_name $sram]]
    set iterm [$sram_inst findITerm $port]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "$bank $port has no driver"
    }
    set pin_box [$iterm getBBox]
    set gate_box [$driver getBBox]
    set distance [expr {(abs([$gate_box xCenter] - [$pin_box xCenter]) + abs([$gate_box yCenter] - [$pin_box yCenter])) \
      / double([$block getDbUnitsPerMicron])}]
    puts [format "%-30s %-5s %10.1f %10.1f %10.3f  %s" $bank $port $distance [routed_length $net] \
      [get_property $pin arrival_max_rise] [[$driver getMaster] getName]]
  }
}
