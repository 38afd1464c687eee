kind = "block"
kit = "asap7"
cells = 48000                     # ceiling: twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.5                 # partition share of the 3% static drop

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_32x46 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# OUTLINE
# 54% utilization with the four way memories and the reference memory
# counted gives 76.626 x 172.800 um.
[[goal]]
figure = "die_area_um2"
max = 13241
