include = ["signoff/pfc_top_eco.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top.bumps.toml"]
design = "build/eco/design.json"

[vars]
part = "build/pfc_part"
part_run = "pfc_part"
sdc = "constraints/pfc_top"

[files]
synth = "build/eco/synth/pfc_top.v"
def = "build/eco/final/pfc_top.def"
gds = "build/eco/final/pfc_top.gds"

# FROZEN
# Release 1.0's routed top is the start. The removed cells are the old fan-in
# cones of the eight registers whose next state the patch changes, listed by
# the ECO stage in build/eco/transplant/removed.txt, and the 21 new flops hang
# on existing clock leaves.
[frozen]
start = "build/pfc_top/final/pfc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_24693_", "_28790_", "_28791_", "_28800_", "_28801_", "_28808_", "_28814_", "_28815_",
  "_28816_", "_28817_", "_28818_", "_28819_", "_28820_", "_28823_", "_28824_", "_28825_",
  "_28826_", "_28827_", "_28828_", "_28829_", "_28830_", "_28831_", "_28832_", "_28833_",
  "_28834_", "_28835_", "_28836_", "_28837_", "_28838_", "_28839_", "_28840_", "_28841_",
  "_28842_", "_28843_", "_28844_", "_28845_", "_28846_", "_28847_", "_28848_", "_28849_",
  "_28850_", "_28851_", "_28852_", "_28853_", "_28854_", "_28855_", "_28856_", "_28857_",
  "_28858_", "_28859_", "_28860_", "_28861_", "_34168_", "_34169_", "_34170_", "_34171_",
  "_34172_", "_34173_", "_34174_",
  "u_stash.level*", "u_ctrl.u_regs.stash_level*", "u_ctrl.u_regs.evict_level*",
]
reason = "the patch replaces the fan-in cones of response_data[6:0] and response_error in the ring handshake, whose old gates are removed, and adds the registers u_stash.level, u_ctrl.u_regs.stash_level and u_ctrl.u_regs.evict_level, each clocked from the nearest leaf of the existing tree"

# ECO GOALS
# The patch's synthesis gives 191 cells for the new cones (170 gates and 21
# flops) and 94 gates in the old cones. Added cells may exceed the cones by a
# quarter for scan inverters and repair, removed cells the old cones by a
# quarter for the release's repair buffers on them. Rerouted nets are held to
# two for each cell that may be added or removed. No cell of the release is
# resized or moved.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 118

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 716
