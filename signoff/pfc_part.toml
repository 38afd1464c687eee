include = ["signoff/pfc_part.limits.toml", "signoff/pfc_part.common.toml"]
design = "designs/pfc_part.json"

[vars]
sdc = "constraints/pfc_part"

[files]
synth = "build/pfc_part/synth/pfc_part.v"
def = "build/pfc_part/final/pfc_part.def"
gds = "build/pfc_part/final/pfc_part.gds"
