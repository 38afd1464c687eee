# The partition of the 1.125 GHz grade: release 1.1's partition, built afresh
# at 888 ps in build/fast.
include = ["signoff/pfc_part_fast.limits.toml", "signoff/pfc_part.common.toml"]
design = "build/eco/pfc_part_fast.json"

[vars]
sdc = "constraints/pfc_part_fast"

[files]
synth = "build/fast/pfc_part/synth/pfc_part.v"
def = "build/fast/pfc_part/final/pfc_part.def"
gds = "build/fast/pfc_part/final/pfc_part.gds"
