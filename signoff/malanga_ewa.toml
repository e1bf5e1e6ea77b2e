# Malanga-EWA, level malanga_ewa: release 1.1 on the updated kit
include = ["signoff/malanga_ewa.limits.toml", "signoff/malanga_ewa_design.toml"]

[files]
synth = "build/malanga_ewa/1_synth.v"
def = "build/malanga_ewa/final/malanga_ewa.def"
gds = "build/malanga_ewa/final/malanga_ewa.gds"

# the updated kit at every corner: Liberty without the banned cells,
# extraction rules with the raised wire capacitance
[[corner]]
name = "ss_100C_1v60"
lib = "build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/kit_update/rules.openrcx.sky130A.min.calibre"

# Runs of the same testbench beyond the twelve that the specification locks,
# one for each mutant that those leave alive and a port test can show
[[extra_bench]]
top = "malanga_ewa_tb"
files = ["tb/malanga_ewa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=column_extent +seed=13 +cases=tests/extra_cases",
            "+test=line_drop +seed=14 +cases=tests/extra_cases",
            "+test=early_window +seed=15 +cases=tests/extra_cases"]
