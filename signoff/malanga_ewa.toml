# Malanga-EWA, level malanga_ewa: the frozen close
include = ["signoff/malanga_ewa.limits.toml", "signoff/malanga_ewa_design.toml"]

[files]
synth = "build/malanga_ewa/1_synth.v"
def = "build/malanga_ewa/final/malanga_ewa.def"
gds = "build/malanga_ewa/final/malanga_ewa.gds"
