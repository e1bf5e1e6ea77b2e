# Hand-off reports of a final layout at one corner: setup and hold in one
# mode, or the static drop on both supplies

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set final $::env(REPORT_FINAL_DIR)
set top $::env(REPORT_TOP)
set kind $::env(REPORT_KIND)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $final/reports
file mkdir $out
lassign [dict get $flow(view_corners) $corner] corner_name kit_lib
set cell_lib $::env(REPORT_LIB_DIR)/[file tail $kit_lib]

# One corner alone in the session, as the sign-off times it
read_liberty $cell_lib
read_liberty $::env(REPORT_SRAM_LIB)
read_db $final/$top.odb
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
read_spef $final/${top}_$corner.spef

set summary [open $out/summary.rpt a]

if {$kind eq "timing"} {
  set name ${mode}_$corner_name
  # Each mode's constraints, with the port budgets resolved against the tree
  if {$corner eq "slow"} {
    write_sdc $final/${top}_$mode.sdc
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $out/setup_$name.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $out/hold_$name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$name.rpt
  puts $summary [format "%-28s setup wns %7.3f tns %8.3f   hold wns %7.3f tns %8.3f ns" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
} else {
  # Cell power from the default switching activity, and each SRAM at the
  # specification's 5 mW, which its typical view does not give
  set sram_power 0.005
  foreach bank [get_cells -filter "ref_name == $flow(sram)" *] {
    set_pdnsim_inst_power -inst [get_full_name $bank] -power $sram_power
  }
  report_power -digits 4 > $out/power_$corner_name.rpt

  regexp {_(\d+)v(\d+)$} $corner_name -> volts hundredths
  set supply [expr {$volts + $hundredths / 100.0}]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$net getName]
    set level [expr {$type eq "POWER" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $level
    set voltages $out/drop_${name}_$corner_name.csv
    # Fed at the block's supply pins, the met5 straps, as the chip feeds them
    analyze_power_grid -net $name -fed_at_ports -voltage_file $voltages -error_file $out/drop_${name}_errors.rpt

    # Worst drop over the instance pins on the net
    set file [open $voltages]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
      set drop [expr {abs([lindex [split $line ,] end] - $level)}]
      if {$drop > $worst} {
        set worst $drop
      }
    }
    close $file
    puts $summary [format "%-28s drop on %s (%s) worst %.2f mV, %.3f%% of %.2f V" $corner_name $name \
      [string tolower $type] [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
  }
}

close $summary
