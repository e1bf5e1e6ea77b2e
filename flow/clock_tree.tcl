# Clock trees for clk and pclk, then setup and hold repair on them

source flow/common.tcl
load_checkpoint $::env(FLOW_INPUT)
price_workload_power

set reports $::env(FLOW_REPORTS)
set_dont_use $flow(dont_use)
set_placement_padding -masters $flow(tie_cell) -left 1 -right 1

# Placement regions have done their work by now. The tree builder
# balances a gated branch inside one poorly (666 ps of skew at 8 rows,
# against 40 without the region), so they go before it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Trees
# The SRAM clock pins are sinks like any register's, so each bank is
# balanced against the flops that capture its read data. The skew bound
# keeps the builder from spending skew on paths, which would move the
# registers of the port paths apart.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew)
detailed_placement

# Port budgets count from the mean arrival of each clock at its registers,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_skew.rpt

# Setup at the slow corner first, then hold at the fast one with a margin
# for the routed wires
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_reports clock_tree
report_workload_power $::env(FLOW_POWER_VCD) $::env(FLOW_POWER_SCOPE) slow $reports/clock_tree_power.rpt
report_clock_skew -digits 3 >> $reports/clock_skew.rpt

# Read paths of each bank, with both clock edges traced
file delete $reports/clock_tree_sram.rpt
foreach bank [get_cells -filter "ref_name == $flow(sram)" *] {
  set read_pins [get_pins -of_objects $bank -filter "direction == output"]
  report_checks -path_delay max -through $read_pins -format full_clock_expanded -digits 3 \
    >> $reports/clock_tree_sram.rpt
}

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
