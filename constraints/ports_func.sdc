# Port budgets in the functional mode, by interface

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

proc set_port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0.0 $outputs
  }
}

# Footprint link, north
set_port_budget $core_clock 5.6 \
  [get_ports {fp_valid fp_u[*] fp_v[*] fp_a[*] fp_b[*] fp_c[*] fp_cr fp_flags[*]}] \
  [get_ports fp_ready]

# Line link, west
set_port_budget $core_clock 4.9 \
  [get_ports {ln_valid ln_data[*] ln_sof ln_eol}] \
  [get_ports ln_ready]

# Pixel link, east
set_port_budget $core_clock 6.2 \
  [get_ports px_ready] \
  [get_ports {px_valid px_data[*] px_flags[*]}]

# Fill-and-key bypass, west to east
set_port_budget $core_clock 6.2 [get_ports {bypass_in[*]}] [get_ports {bypass_out[*]}]

# APB
set_port_budget $apb_clock 9.0 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test pins, half of each clock's period
set_port_budget $core_clock 6.175 \
  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_port_budget $apb_clock 10.0 [get_ports {scan_in[8]}] [get_ports {scan_out[8]}]
