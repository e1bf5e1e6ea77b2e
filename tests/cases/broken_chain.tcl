# A placed netlist whose chain 4 is cut halfway, which the scan shift simulation must refuse

read_db $::env(FAULT_INPUT)

set chain 4
set registers {}
set file [open $::env(FAULT_CHAINS)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] == $chain} {
    lappend registers [lindex $line 3]
  }
}
close $file
if {[llength $registers] < 2} {
  error "chain $chain has [llength $registers] registers"
}

set name [lindex $registers [expr {[llength $registers] / 2}]]
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "no register $name"
}
[$inst findITerm SCD] disconnect
puts "broken chain: scan input of $name, register [expr {[llength $registers] / 2}] of chain $chain, left open"

write_verilog $::env(FAULT_OUTPUT)
