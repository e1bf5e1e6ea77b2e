# Synthesis at the slow corner

source flow/settings.tcl

set rtl_files $::env(SYNTH_RTL)
set sdc_files $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# The slow library comes first and sets the units; the SRAM's typical view last
read_liberty $flow(slow_lib)
read_liberty $::env(SYNTH_SRAM_LIB)

# Wire estimate from the technology and cell views
read_lef -tech $flow(tech_lef)
read_lef -library $flow(cell_lef)
read_lef -library $flow(sram_lef)

set_dont_use [concat $flow(dont_use) $flow(synth_dont_use)]
set_tie_cells -high [list $flow(tie_cell) HI] -low [list $flow(tie_cell) LO]

# Registers keep their names, their polarity and their count, so that the
# equivalence and RTL checks pair them with the source one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders for the cell report only; logic is still
# optimised across them.
set_keep_hierarchy -all -across

# Parameter overrides, for the size trials of ROWS only
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}

# The level's defines
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend parameters -define $define
  }
}

read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$rtl_files
link_design

# Clock gates are instantiated through their wrapper and must stay as written
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

foreach sdc $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort $flow(synth_effort) -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells_by_unit.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt

write_netlist -flat -paths $netlist
