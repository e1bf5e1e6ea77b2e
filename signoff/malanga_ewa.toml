# Malanga-EWA, level malanga_ewa: release 1.1 on the updated kit
include = ["signoff/malanga_ewa.limits.toml", "signoff/malanga_ewa_design.toml"]
design = "design.json"

[vars]
level = "malanga_ewa"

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
