# Hand-off reports of a final layout at one corner: setup and hold in one
# mode, or the static drop on both supplies at the workload's activity

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set final $::env(REPORT_FINAL_DIR)
set stem $::env(REPORT_NAME)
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
read_db $final/$stem.odb
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
read_spef $final/${stem}_$corner.spef

set summary [open $out/summary.rpt a]

if {$kind eq "timing"} {
  set name ${mode}_$corner_name
  # Each mode's constraints, with the port budgets resolved against the tree
  if {$corner eq "slow"} {
    write_sdc $final/${stem}_$mode.sdc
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
  # Cell power at the activity of the workload run on the final netlist,
  # and each SRAM at its Liberty power at that activity plus the
  # specification's 5 mW
  read_saif -scope $::env(REPORT_SCOPE) $::env(REPORT_SAIF)
  set sram_share 0.005
  set sram_names {}
  foreach bank [get_cells -filter "ref_name == $flow(sram)" *] {
    set name [get_full_name $bank]
    with_output_to_variable text { report_power -instances $bank -digits 8 }
    set liberty_power [lindex [split [string trim $text] \n] end 3]
    set_pdnsim_inst_power -inst $name -power [expr {$liberty_power + $sram_share}]
    lappend sram_names [string map {\\ {}} $name]
  }
  if {$sram_names eq ""} {
    error "no $flow(sram) instance"
  }
  with_output_to_variable groups { report_power -digits 6 }
  set file [open $out/power_$corner_name.rpt w]
  puts -nonewline $file $groups
  close $file
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> liberty_total
  set total_power [expr {$liberty_total + [llength $sram_names] * $sram_share}]

  # The wire RC file that the flow reads leaves via3 and via4 far below the
  # kit's resistance per cut (0.0058 against 0.38 ohm on via4), and the
  # database keeps its values, so the grid takes the kit's figures.
  set sheet_and_cut {
    li1 12.2 mcon 9.3 met1 0.125 via 4.5 met2 0.125 via2 3.41 met3 0.047 via3 3.41 met4 0.047 via4 0.38 met5 0.0285
  }
  dict for {layer ohms} $sheet_and_cut {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  regexp {_(\d+)v(\d+)$} $corner_name -> volts hundredths
  set supply [expr {$volts + $hundredths / 100.0}]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$net getName]
    set level [expr {$type eq "POWER" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $level

    # Fed at the block's supply pins, the met5 straps, as the chip feeds them
    set sources 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ne "met5"} {
            error "$name has a pin shape on $layer, and only met5 straps feed the block"
          }
          incr sources
        }
      }
    }
    if {$sources == 0} {
      error "$name has no pin shape to feed it"
    }

    set voltages $out/drop_${name}_$corner_name.csv
    analyze_power_grid -net $name -fed_at_ports -voltage_file $voltages -error_file $out/drop_${name}_errors.rpt

    # Worst drop over the cells' supply pins and over the SRAMs' apart
    set file [open $voltages]
    gets $file
    set worst_cells 0.0
    set worst_sram 0.0
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      set drop [expr {abs([lindex $fields end] - $level)}]
      if {[string map {\\ {}} [lindex $fields 0]] in $sram_names} {
        set worst_sram [expr {max($worst_sram, $drop)}]
      } else {
        set worst_cells [expr {max($worst_cells, $drop)}]
      }
    }
    close $file
    puts $summary [format "%-28s drop on %s (%s) worst %.2f mV, %.3f%% of %.2f V, at the cells %.2f mV, at the SRAMs %.2f mV, %.1f mW from %d met5 pin shapes" \
      $corner_name $name [string tolower $type] [expr {1000 * max($worst_cells, $worst_sram)}] \
      [expr {100 * max($worst_cells, $worst_sram) / $supply}] $supply [expr {1000 * $worst_cells}] \
      [expr {1000 * $worst_sram}] [expr {1000 * $total_power}] $sources]
  }
}

close $summary
