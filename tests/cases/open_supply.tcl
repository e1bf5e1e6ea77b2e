# A placed database with the power pin of one SRAM off its net, which the supply check must refuse

read_db $::env(FAULT_INPUT)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro [lindex $macros 0]
set pin [$macro findITerm vccd1]
if {$macro eq "" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
  error "no macro with a connected vccd1 pin"
}
$pin disconnect
puts "open supply: [$macro getName]/vccd1 is on no net"

write_db $::env(FAULT_OUTPUT)
