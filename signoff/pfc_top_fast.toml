# The top of the 1.125 GHz grade: release 1.1's patched top, built afresh at
# 888 ps in build/fast around the grade's partition.
include = ["signoff/pfc_top_fast.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top.bumps.toml"]
design = "build/eco/pfc_top_fast.json"

[vars]
part = "build/fast/pfc_part"
part_run = "pfc_part_fast"
sdc = "constraints/pfc_top_fast"

[files]
synth = "build/fast/pfc_top/synth/pfc_top.v"
def = "build/fast/pfc_top/final/pfc_top.def"
gds = "build/fast/pfc_top/final/pfc_top.gds"
