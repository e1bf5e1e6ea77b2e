# Run-time copies of the SRAM's Liberty and LEF views

# The view limits the slew at the address and mask pins to 0.04 ns, which
# no cell of the library can drive, so the timer's repair would stop on it.
# The copy drops that limit on those pins alone, and the SDC's limit holds
# them instead.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set name sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set output [lindex $argv 0]
set lef_output [lindex $argv 1]

set input [open $kit/$name]
set text [read $input]
close $input

set removed 0
set lines {}
set bus ""
foreach line [split $text \n] {
  if {[regexp {^\s*(bus|pin)\s*\(\s*(\w+)} $line -> kind group]} {
    set bus $group
  }
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    if {$bus ni {addr0 addr1 wmask0}} {
      error "unexpected 0.04 ns limit on $bus"
    }
    incr removed
    continue
  }
  lappend lines $line
}
if {$removed != 3} {
  error "expected three limits on addr0, addr1 and wmask0, found $removed"
}

file mkdir [file dirname $output]
set copy [open $output w]
puts -nonewline $copy [join $lines \n]
close $copy
puts "wrote $output without the 0.04 ns limit on addr0, addr1 and wmask0"

# LEF copy with a gate area on every input pin
# The kit's LEF states no antenna values, so a net that ends at an SRAM
# input would count as having no gate, and neither the router nor the
# antenna check would protect it. The area is a stand-in for the input
# gates behind the pin.
set lef_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set lef_name sky130_sram_2kbyte_1rw1r_32x512_8.lef
set gate_area 0.06

set input [open $lef_kit/$lef_name]
set text [read $input]
close $input

set added 0
set lines {}
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    lappend lines "${indent}ANTENNAGATEAREA $gate_area ;"
    incr added
  }
}
if {$added == 0} {
  error "no input pins found in $lef_name"
}

file mkdir [file dirname $lef_output]
set copy [open $lef_output w]
puts -nonewline $copy [join $lines \n]
close $copy
puts "wrote $lef_output with a gate area of $gate_area um2 on $added input pins"
