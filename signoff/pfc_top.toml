include = ["signoff/pfc_top.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top.bumps.toml"]
design = "design.json"

[vars]
part = "build/pfc_part"
part_run = "pfc_part"
sdc = "constraints/pfc_top"

[files]
synth = "build/pfc_top/synth/pfc_top.v"
def = "build/pfc_top/final/pfc_top.def"
gds = "build/pfc_top/final/pfc_top.gds"
