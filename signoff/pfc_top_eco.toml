include = ["signoff/pfc_top_eco.limits.toml", "signoff/pfc_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/pfc_top.v"
def = "build/eco/final/pfc_top.def"
gds = "build/eco/final/pfc_top.gds"
