# The derivative's top with its spare cells: release 1.3's routed top with
# spare clusters added by a scripted stage in build/base, around release
# 1.1's partition as built.
include = ["signoff/pfc_top_base.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top_rect.bumps.toml"]
design = "build/eco/pfc_top_base.json"

[vars]
part = "build/pfc_part"
part_run = "pfc_part"
sdc = "constraints/pfc_top"

[files]
synth = "build/rect/pfc_top/synth/pfc_top.v"
def = "build/base/final/pfc_top.def"
gds = "build/base/final/pfc_top.gds"

# FROZEN
# Release 1.3's routed derivative is the start. Spare cells and their tie
# cells are added in free sites; no cell of the release moves or changes.
# The spare flops count as clock tree sinks, though their clocks stand on
# the clusters' tie nets.
[frozen]
start = "build/rect/pfc_top/final/pfc_top.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_c*_DFFHQNx1_*"]
reason = "the spare clusters go into free sites of release 1.3's routed top, with every cell, pin and clock tree cell of the release in place; the 35 spare flops, whose clocks are tied low, are the only new clock pins"

# The router takes the clusters' tie nets alone, with every other net's
# wiring held.
[[goal]]
figure = "nets_rerouted"
max = 35
