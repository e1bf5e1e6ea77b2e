# Filler cells in the gaps of the rows

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(FLOW_INPUT)

# Fill cells carry no metal above their rails, so they go in after the
# route without touching it.
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

save_checkpoint $::env(FLOW_ODB) $::env(FLOW_DEF)
