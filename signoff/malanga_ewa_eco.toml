# Malanga-EWA after the kit update's ECO: the implementation's part of the sign-off
include = ["signoff/malanga_ewa.limits.toml", "signoff/malanga_ewa_design.toml"]
name = "malanga_ewa_eco"

[files]
# the frozen synthesized netlist, with its banned cells written as the
# allowed cells of the same function so that the updated Liberty reads it
synth = "build/malanga_ewa_eco/1_synth_mapped.v"
def = "build/malanga_ewa_eco/final/malanga_ewa.def"
gds = "build/malanga_ewa_eco/final/malanga_ewa.gds"

# the updated kit: Liberty without the banned cells, extraction rules with
# the raised wire capacitance
[[corner]]
name = "ss_100C_1v60"
lib = "build/eco_kit/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/eco_kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/eco_kit/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/eco_kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/eco_kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/eco_kit/rules.openrcx.sky130A.min.calibre"

# The frozen routed layout. The ECO keeps its ports, pins and their order,
# the outline and the clock tree, since no clock cell is banned.
[frozen]
start = "build/malanga_ewa/final/malanga_ewa.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Size of the ECO, from the 22 banned instances of the frozen netlist: 21
# xor3 and xnor3 cells, each replaced by two 2-input cells, and one
# dlygate4sd1_1 swapped in place. Repair may add up to ten buffers. Every
# split touches five nets and a swap two, and the router may move a fifth
# as many again. The ECO's run record derives these bounds.
[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "cells_removed"
max = 21

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 128
