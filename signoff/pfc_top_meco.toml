# The counter change on the derivative's base, made in metal only: spare
# gates of the base are wired into the counters' next-state logic in
# build/meco.
include = ["signoff/pfc_top_meco.limits.toml", "signoff/pfc_top.common.toml", "signoff/pfc_top_rect.bumps.toml"]
design = "build/meco/pfc_top_meco.json"

[vars]
part = "build/pfc_part"
part_run = "pfc_part"
sdc = "constraints/pfc_top"

[files]
synth = "build/meco/synth/pfc_top.v"
def = "build/meco/final/pfc_top.def"
gds = "build/meco/final/pfc_top.gds"

# FROZEN
[frozen]
start = "build/base/final/pfc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change is made in metal only on the base: spare gates already placed are wired in, and no cell is added, removed, resized or moved"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
