# ECO layout, netlist, parasitics from the raised rules and final timing

source eco/common.tcl
source eco/procs.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
set final $::env(FLOW_FINAL_DIR)
set top $::env(FLOW_TOP)
file mkdir $final

set left [banned_instances]
if {[llength $left] > 0} {
  error "[llength $left] banned instances in the ECO layout, first [[lindex $left 0] getName]"
}

save_checkpoint $final/$top.odb $final/$top.def
write_verilog -remove_cells [concat $flow(fill_cells) $flow(tap_cell)] $final/$top.v

# One SPEF for each corner, from its own extraction rules
dict for {corner rules} $flow(extraction_rules) {
  extract_parasitics -ext_model_file $rules
  write_spef $final/${top}_$corner.spef
}
dict for {corner rules} $flow(extraction_rules) {
  if {[dict exists $flow(corners) $corner]} {
    read_spef -corner $corner $final/${top}_$corner.spef
  }
}

write_timing_reports final
report_clock_skew -digits 3 > $reports/final_clock_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/final_clock_skew.rpt
report_clock_latency -digits 3 > $reports/final_clock_latency.rpt
write_eco_summary final "extracted" $final/$top.def
report_design_area
