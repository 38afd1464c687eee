kind = "block"
kit = "asap7"
cells = 32000                     # ceiling: twice the 16,000-cell estimate

[limits]
ir_drop_pct = 2.5                 # top share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lkp_req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "lkp_rsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ins_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "evict_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT, LATENCY AND MBIST
[[goal]]
figure = "bench_mixed_lookups_per_kcycle"
min = 800

[[goal]]
figure = "bench_distinct_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# OUTLINE
# The metal-only change keeps the base's outline.
# The rectangular slot of the second SmartNIC, 362.880 x 228.960 um (83,085.0
# um2): the four partitions side by side with their channels, and the top's
# band along the north edge; no notch. The figure counts the whole rectangle.
[[goal]]
figure = "die_area_um2"
max = 83086
