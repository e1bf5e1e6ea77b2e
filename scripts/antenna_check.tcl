# Antenna check of a routed DEF in OpenROAD, and the list of the input
# pins that break a rule: one "net pin" line each
#
# The layout tool's own check credits a far gate with the driver's
# diffusion where the net reaches it only through a higher metal, which
# OpenROAD's check does not, so this check runs on the DEF.

source flow/settings.tcl
read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
read_lef $::env(ANTENNA_SRAM_LEF)
read_def $::env(ANTENNA_DEF)

set report $::env(ANTENNA_REPORT)
set count [check_antennas -report_file $report]

set list [open $::env(ANTENNA_LIST) w]
set net ""
set pin ""
set pins 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} continue
  if {[regexp {^ +Pin: +(\S+)} $line -> pin]} continue
  if {[string match "*VIOLATED*" $line] && $pin ne ""} {
    puts $list "$net $pin"
    set pin ""
    incr pins
  }
}
close $file
close $list
puts "antenna: $count nets break a rule at $pins pins in $::env(ANTENNA_DEF)"
if {$count > 0 && $pins == 0} {
  error "antenna: $count violating nets, but no pin could be read from $report"
}
