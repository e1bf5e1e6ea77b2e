# Routed layout, netlist, parasitics by corner and final timing

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
set final $::env(FLOW_FINAL_DIR)
set name $::env(FLOW_NAME)
file mkdir $final

# Extraction drops the router's patches from the database, so the layout
# is written first.
save_checkpoint $final/$name.odb $final/$name.def
write_verilog -remove_cells [concat $flow(fill_cells) $flow(tap_cell)] $final/$name.v

# One SPEF for each corner, from its own extraction rules
dict for {corner rules} $flow(extraction_rules) {
  extract_parasitics -ext_model_file $rules
  write_spef $final/${name}_$corner.spef
}
dict for {corner rules} $flow(extraction_rules) {
  if {[dict exists $flow(corners) $corner]} {
    read_spef -corner $corner $final/${name}_$corner.spef
  }
}

write_timing_reports final
report_clock_skew -digits 3 > $reports/final_clock_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/final_clock_skew.rpt
report_clock_latency -digits 3 > $reports/final_clock_latency.rpt
report_wns
report_tns
report_design_area
