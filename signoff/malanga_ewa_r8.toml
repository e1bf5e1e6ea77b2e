# Malanga-EWA, level malanga_ewa_r8: the nine-bank derivative, ROWS 8
include = ["signoff/malanga_ewa_r8.limits.toml", "signoff/malanga_ewa_design.toml"]
design = "designs/malanga_ewa_r8.json"

[vars]
level = "malanga_ewa_r8"

[files]
synth = "build/malanga_ewa_r8/1_synth.v"
def = "build/malanga_ewa_r8/final/malanga_ewa_r8.def"
gds = "build/malanga_ewa_r8/final/malanga_ewa_r8.gds"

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
