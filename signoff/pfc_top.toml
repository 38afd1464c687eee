include = ["signoff/pfc_top.limits.toml", "signoff/pfc_top.common.toml"]
design = "design.json"

[files]
synth = "build/pfc_top/synth/pfc_top.v"
def = "build/pfc_top/final/pfc_top.def"
gds = "build/pfc_top/final/pfc_top.gds"
