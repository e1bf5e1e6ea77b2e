# Layout tool options beyond OpenROAD's, for the stage scripts under flow/

# The detailed router takes these nets first, so they get the tracks
# nearest their pins
proc route_first_options {nets} {
  return [list -first_nets $nets]
}

# Placement and repair price the power of the workload, played from a dump
# of its ports, and give slack beyond the repair's target to power
proc use_power_test {vcd scope} {
  set_power_test -input_vcd $vcd -scope $scope
  set_opt_config -spend_slack 1
}

# Power of the workload on the current netlist and its activities
proc report_workload_power {vcd scope scene file} {
  report_power_profile -input_vcd $vcd -scope $scope -scene $scene > $file
  report_power -corner $scene >> $file
}
