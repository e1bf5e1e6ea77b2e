# Verilog netlist of a layout database, and a copy without the ports that NETLIST_DROP_PORTS names

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_FILE)

if {[info exists ::env(NETLIST_DROPPED)]} {
  set dropped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr dropped
        break
      }
    }
  }
  if {$dropped == 0} {
    error "no port matches $::env(NETLIST_DROP_PORTS)"
  }
  write_verilog $::env(NETLIST_DROPPED)
}
