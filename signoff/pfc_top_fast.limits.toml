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
period_ns = 0.888                 # 1.125 GHz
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
# The faster grade's neighbours close at its clock too, so each budget keeps
# its share of the cycle: 380, 420 and 515 ps of 941 ps, rounded up at 888 ps.
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lkp_req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.359]
output_ns = [0.0, 0.359]

[[timing.port]]
name = "lkp_rsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.397]
output_ns = [0.0, 0.397]

[[timing.port]]
name = "ins_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.486]
output_ns = [0.0, 0.486]

[[timing.port]]
name = "evict_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.486]
output_ns = [0.0, 0.486]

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
# The L around four partitions at 54% utilization, 11.07 um channels and the
# spine: a bounding box of 273.888 x 410.400 um, whose northeast quarter is
# the notch. The figure counts the whole bounding box.
[[goal]]
figure = "die_area_um2"
max = 112404
