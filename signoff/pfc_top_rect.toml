# The rectangular derivative of release 1.1: the patched top, built afresh at
# 941 ps in build/rect for the second SmartNIC's slot, around release 1.1's
# partition as built.
include = ["signoff/pfc_top_rect.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top_rect.bumps.toml"]
design = "build/eco/pfc_top_rect.json"

[vars]
part = "build/pfc_part"
part_run = "pfc_part"
sdc = "constraints/pfc_top"

[files]
synth = "build/rect/pfc_top/synth/pfc_top.v"
def = "build/rect/pfc_top/final/pfc_top.def"
gds = "build/rect/pfc_top/final/pfc_top.gds"
