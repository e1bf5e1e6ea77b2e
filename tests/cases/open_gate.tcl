# A placed netlist whose setup clock gate takes test_mode as its test enable, which the capture cycle of the scan simulation must refuse

read_db $::env(FAULT_INPUT)

set block [ord::get_db_block]
set gate [$block findInst u_setup_gate.u_icg]
if {$gate eq "NULL"} {
  error "no clock gate u_setup_gate.u_icg"
}
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} {
  error "no net test_mode"
}
set enable [$gate findITerm SCE]
$enable disconnect
$enable connect $test_mode
puts "open gate: SCE of u_setup_gate.u_icg now on test_mode"

write_verilog $::env(FAULT_OUTPUT)
