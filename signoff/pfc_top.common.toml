# Each top's configuration sets the variables: part, the folder of the
# partition's build; part_run, its sign-off run; sdc, the top's constraints.

# MODES
[[mode]]
name = "func"
sdc = ["$sdc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["$sdc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc/shift.sdc"]

# PORT BUDGETS IN SCAN SHIFT
# The functional budgets hold at the tester's clock too.
[[timing.port]]
name = "lkp_req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "lkp_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ins_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "evict_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.250]

# TEST PORT BUDGETS
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.250]

[[timing.port]]
name = "mbist_mode"
input_ns = [0.0, 0.250]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
stages = 3
modes = ["func", "mbist"]
reason = "both reset pins are asynchronous to both clocks and enter a three-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ring_node.request_toggle", "u_ctrl.u_ring_handshake.acknowledge_toggle"]
stages = 4
gated_by = ["u_ctrl.core_reset_n", "u_ctrl.core_ring_reset_n", "u_ctrl.ring_reset_n", "u_ctrl.ring_core_reset_n"]
modes = ["func", "mbist"]
reason = "handshake toggles, four stages so that a reset from the other domain acts no later than the toggle it clears; either domain's reset clears both sides"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ring_node.header[7]", "u_ctrl.u_ring_node.address", "u_ctrl.u_ring_node.data", "u_ctrl.u_ring_handshake.response_error", "u_ctrl.u_ring_handshake.response_data"]
modes = ["func", "mbist"]
reason = "request and response fields are held from before their toggle until the other side has acknowledged it"

# MEMORIES AND PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "pfc_part"
lef = "$part/views/pfc_part.lef"
gds = "$part/final/pfc_part.gds"
lib = { slow = "$part/views/pfc_part_SS.lib", typical = "$part/views/pfc_part_TT.lib", fast = "$part/views/pfc_part_FF.lib" }
report = "build/signoff/$part_run/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the ports drive and read nothing in the RTL"

# COVERAGE
[[coverage.exclude]]
module = "pfc_mbist_ctrl"
text = ["cycle_count == 16'hFFFF"]
reason = "a march runs 5,125 cycles from start to done and the count restarts at each start, so it never reaches 0xFFFF and never saturates"

[[coverage.exclude]]
module = "pfc_mbist_ctrl"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only ever loaded with IDLE, MARCH or DRAIN, so the fourth code of its two bits is never held"

[[coverage.exclude]]
module = "pfc_ring_node"
text = ["default: begin"]
reason = "the state register is reset to RECEIVE and only ever loaded with RECEIVE, WAIT or SEND, so the fourth code of its two bits is never held"

[[coverage.exclude]]
module = "pfc_flush_ctrl"
text = ["default: state_next = CLEAR;"]
reason = "the state register is reset to CLEAR and only ever loaded from the named next states, so two of its eight codes are never held"

[[coverage.exclude]]
module = "pfc_insert_engine"
text = ["default: begin"]
reason = "each partition's state is reset to P_IDLE and only ever loaded with one of the seven named states, so the eighth code is never held"

[[coverage.exclude]]
module = "pfc_stash"
text = ["default: begin"]
reason = "the transaction state is reset to IDLE and only ever loaded with one of the seven named states, so the eighth code is never held"

# POWER
[power]
workload = "test=workload"
# Each bump feeds the three M9 straps under its 16 um pad at three points
# each, so its current spreads over the pad. Bumps lie on a 50 um grid per
# rail, VSS half a pitch off VDD, and only where the whole pad is on the L.
sources.VDD = [
  ["M9", 19.4, 19.4], ["M9", 19.4, 25.0], ["M9", 19.4, 30.6], ["M9", 25.0, 19.4], ["M9", 25.0, 25.0], ["M9", 25.0, 30.6], ["M9", 30.6, 19.4], ["M9", 30.6, 25.0], ["M9", 30.6, 30.6],
  ["M9", 19.4, 69.4], ["M9", 19.4, 75.0], ["M9", 19.4, 80.6], ["M9", 25.0, 69.4], ["M9", 25.0, 75.0], ["M9", 25.0, 80.6], ["M9", 30.6, 69.4], ["M9", 30.6, 75.0], ["M9", 30.6, 80.6],
  ["M9", 19.4, 119.4], ["M9", 19.4, 125.0], ["M9", 19.4, 130.6], ["M9", 25.0, 119.4], ["M9", 25.0, 125.0], ["M9", 25.0, 130.6], ["M9", 30.6, 119.4], ["M9", 30.6, 125.0], ["M9", 30.6, 130.6],
  ["M9", 19.4, 169.4], ["M9", 19.4, 175.0], ["M9", 19.4, 180.6], ["M9", 25.0, 169.4], ["M9", 25.0, 175.0], ["M9", 25.0, 180.6], ["M9", 30.6, 169.4], ["M9", 30.6, 175.0], ["M9", 30.6, 180.6],
  ["M9", 19.4, 219.4], ["M9", 19.4, 225.0], ["M9", 19.4, 230.6], ["M9", 25.0, 219.4], ["M9", 25.0, 225.0], ["M9", 25.0, 230.6], ["M9", 30.6, 219.4], ["M9", 30.6, 225.0], ["M9", 30.6, 230.6],
  ["M9", 19.4, 269.4], ["M9", 19.4, 275.0], ["M9", 19.4, 280.6], ["M9", 25.0, 269.4], ["M9", 25.0, 275.0], ["M9", 25.0, 280.6], ["M9", 30.6, 269.4], ["M9", 30.6, 275.0], ["M9", 30.6, 280.6],
  ["M9", 19.4, 319.4], ["M9", 19.4, 325.0], ["M9", 19.4, 330.6], ["M9", 25.0, 319.4], ["M9", 25.0, 325.0], ["M9", 25.0, 330.6], ["M9", 30.6, 319.4], ["M9", 30.6, 325.0], ["M9", 30.6, 330.6],
  ["M9", 19.4, 369.4], ["M9", 19.4, 375.0], ["M9", 19.4, 380.6], ["M9", 25.0, 369.4], ["M9", 25.0, 375.0], ["M9", 25.0, 380.6], ["M9", 30.6, 369.4], ["M9", 30.6, 375.0], ["M9", 30.6, 380.6],
  ["M9", 69.4, 19.4], ["M9", 69.4, 25.0], ["M9", 69.4, 30.6], ["M9", 75.0, 19.4], ["M9", 75.0, 25.0], ["M9", 75.0, 30.6], ["M9", 80.6, 19.4], ["M9", 80.6, 25.0], ["M9", 80.6, 30.6],
  ["M9", 69.4, 69.4], ["M9", 69.4, 75.0], ["M9", 69.4, 80.6], ["M9", 75.0, 69.4], ["M9", 75.0, 75.0], ["M9", 75.0, 80.6], ["M9", 80.6, 69.4], ["M9", 80.6, 75.0], ["M9", 80.6, 80.6],
  ["M9", 69.4, 119.4], ["M9", 69.4, 125.0], ["M9", 69.4, 130.6], ["M9", 75.0, 119.4], ["M9", 75.0, 125.0], ["M9", 75.0, 130.6], ["M9", 80.6, 119.4], ["M9", 80.6, 125.0], ["M9", 80.6, 130.6],
  ["M9", 69.4, 169.4], ["M9", 69.4, 175.0], ["M9", 69.4, 180.6], ["M9", 75.0, 169.4], ["M9", 75.0, 175.0], ["M9", 75.0, 180.6], ["M9", 80.6, 169.4], ["M9", 80.6, 175.0], ["M9", 80.6, 180.6],
  ["M9", 69.4, 219.4], ["M9", 69.4, 225.0], ["M9", 69.4, 230.6], ["M9", 75.0, 219.4], ["M9", 75.0, 225.0], ["M9", 75.0, 230.6], ["M9", 80.6, 219.4], ["M9", 80.6, 225.0], ["M9", 80.6, 230.6],
  ["M9", 69.4, 269.4], ["M9", 69.4, 275.0], ["M9", 69.4, 280.6], ["M9", 75.0, 269.4], ["M9", 75.0, 275.0], ["M9", 75.0, 280.6], ["M9", 80.6, 269.4], ["M9", 80.6, 275.0], ["M9", 80.6, 280.6],
  ["M9", 69.4, 319.4], ["M9", 69.4, 325.0], ["M9", 69.4, 330.6], ["M9", 75.0, 319.4], ["M9", 75.0, 325.0], ["M9", 75.0, 330.6], ["M9", 80.6, 319.4], ["M9", 80.6, 325.0], ["M9", 80.6, 330.6],
  ["M9", 69.4, 369.4], ["M9", 69.4, 375.0], ["M9", 69.4, 380.6], ["M9", 75.0, 369.4], ["M9", 75.0, 375.0], ["M9", 75.0, 380.6], ["M9", 80.6, 369.4], ["M9", 80.6, 375.0], ["M9", 80.6, 380.6],
  ["M9", 119.4, 19.4], ["M9", 119.4, 25.0], ["M9", 119.4, 30.6], ["M9", 125.0, 19.4], ["M9", 125.0, 25.0], ["M9", 125.0, 30.6], ["M9", 130.6, 19.4], ["M9", 130.6, 25.0], ["M9", 130.6, 30.6],
  ["M9", 119.4, 69.4], ["M9", 119.4, 75.0], ["M9", 119.4, 80.6], ["M9", 125.0, 69.4], ["M9", 125.0, 75.0], ["M9", 125.0, 80.6], ["M9", 130.6, 69.4], ["M9", 130.6, 75.0], ["M9", 130.6, 80.6],
  ["M9", 119.4, 119.4], ["M9", 119.4, 125.0], ["M9", 119.4, 130.6], ["M9", 125.0, 119.4], ["M9", 125.0, 125.0], ["M9", 125.0, 130.6], ["M9", 130.6, 119.4], ["M9", 130.6, 125.0], ["M9", 130.6, 130.6],
  ["M9", 119.4, 169.4], ["M9", 119.4, 175.0], ["M9", 119.4, 180.6], ["M9", 125.0, 169.4], ["M9", 125.0, 175.0], ["M9", 125.0, 180.6], ["M9", 130.6, 169.4], ["M9", 130.6, 175.0], ["M9", 130.6, 180.6],
  ["M9", 119.4, 219.4], ["M9", 119.4, 225.0], ["M9", 119.4, 230.6], ["M9", 125.0, 219.4], ["M9", 125.0, 225.0], ["M9", 125.0, 230.6], ["M9", 130.6, 219.4], ["M9", 130.6, 225.0], ["M9", 130.6, 230.6],
  ["M9", 119.4, 269.4], ["M9", 119.4, 275.0], ["M9", 119.4, 280.6], ["M9", 125.0, 269.4], ["M9", 125.0, 275.0], ["M9", 125.0, 280.6], ["M9", 130.6, 269.4], ["M9", 130.6, 275.0], ["M9", 130.6, 280.6],
  ["M9", 119.4, 319.4], ["M9", 119.4, 325.0], ["M9", 119.4, 330.6], ["M9", 125.0, 319.4], ["M9", 125.0, 325.0], ["M9", 125.0, 330.6], ["M9", 130.6, 319.4], ["M9", 130.6, 325.0], ["M9", 130.6, 330.6],
  ["M9", 119.4, 369.4], ["M9", 119.4, 375.0], ["M9", 119.4, 380.6], ["M9", 125.0, 369.4], ["M9", 125.0, 375.0], ["M9", 125.0, 380.6], ["M9", 130.6, 369.4], ["M9", 130.6, 375.0], ["M9", 130.6, 380.6],
  ["M9", 169.4, 19.4], ["M9", 169.4, 25.0], ["M9", 169.4, 30.6], ["M9", 175.0, 19.4], ["M9", 175.0, 25.0], ["M9", 175.0, 30.6], ["M9", 180.6, 19.4], ["M9", 180.6, 25.0], ["M9", 180.6, 30.6],
  ["M9", 169.4, 69.4], ["M9", 169.4, 75.0], ["M9", 169.4, 80.6], ["M9", 175.0, 69.4], ["M9", 175.0, 75.0], ["M9", 175.0, 80.6], ["M9", 180.6, 69.4], ["M9", 180.6, 75.0], ["M9", 180.6, 80.6],
  ["M9", 169.4, 119.4], ["M9", 169.4, 125.0], ["M9", 169.4, 130.6], ["M9", 175.0, 119.4], ["M9", 175.0, 125.0], ["M9", 175.0, 130.6], ["M9", 180.6, 119.4], ["M9", 180.6, 125.0], ["M9", 180.6, 130.6],
  ["M9", 169.4, 169.4], ["M9", 169.4, 175.0], ["M9", 169.4, 180.6], ["M9", 175.0, 169.4], ["M9", 175.0, 175.0], ["M9", 175.0, 180.6], ["M9", 180.6, 169.4], ["M9", 180.6, 175.0], ["M9", 180.6, 180.6],
  ["M9", 219.4, 19.4], ["M9", 219.4, 25.0], ["M9", 219.4, 30.6], ["M9", 225.0, 19.4], ["M9", 225.0, 25.0], ["M9", 225.0, 30.6], ["M9", 230.6, 19.4], ["M9", 230.6, 25.0], ["M9", 230.6, 30.6],
  ["M9", 219.4, 69.4], ["M9", 219.4, 75.0], ["M9", 219.4, 80.6], ["M9", 225.0, 69.4], ["M9", 225.0, 75.0], ["M9", 225.0, 80.6], ["M9", 230.6, 69.4], ["M9", 230.6, 75.0], ["M9", 230.6, 80.6],
  ["M9", 219.4, 119.4], ["M9", 219.4, 125.0], ["M9", 219.4, 130.6], ["M9", 225.0, 119.4], ["M9", 225.0, 125.0], ["M9", 225.0, 130.6], ["M9", 230.6, 119.4], ["M9", 230.6, 125.0], ["M9", 230.6, 130.6],
  ["M9", 219.4, 169.4], ["M9", 219.4, 175.0], ["M9", 219.4, 180.6], ["M9", 225.0, 169.4], ["M9", 225.0, 175.0], ["M9", 225.0, 180.6], ["M9", 230.6, 169.4], ["M9", 230.6, 175.0], ["M9", 230.6, 180.6],
]
sources.VSS = [
  ["M9", 44.4, 44.4], ["M9", 44.4, 50.0], ["M9", 44.4, 55.6], ["M9", 50.0, 44.4], ["M9", 50.0, 50.0], ["M9", 50.0, 55.6], ["M9", 55.6, 44.4], ["M9", 55.6, 50.0], ["M9", 55.6, 55.6],
  ["M9", 44.4, 94.4], ["M9", 44.4, 100.0], ["M9", 44.4, 105.6], ["M9", 50.0, 94.4], ["M9", 50.0, 100.0], ["M9", 50.0, 105.6], ["M9", 55.6, 94.4], ["M9", 55.6, 100.0], ["M9", 55.6, 105.6],
  ["M9", 44.4, 144.4], ["M9", 44.4, 150.0], ["M9", 44.4, 155.6], ["M9", 50.0, 144.4], ["M9", 50.0, 150.0], ["M9", 50.0, 155.6], ["M9", 55.6, 144.4], ["M9", 55.6, 150.0], ["M9", 55.6, 155.6],
  ["M9", 44.4, 194.4], ["M9", 44.4, 200.0], ["M9", 44.4, 205.6], ["M9", 50.0, 194.4], ["M9", 50.0, 200.0], ["M9", 50.0, 205.6], ["M9", 55.6, 194.4], ["M9", 55.6, 200.0], ["M9", 55.6, 205.6],
  ["M9", 44.4, 244.4], ["M9", 44.4, 250.0], ["M9", 44.4, 255.6], ["M9", 50.0, 244.4], ["M9", 50.0, 250.0], ["M9", 50.0, 255.6], ["M9", 55.6, 244.4], ["M9", 55.6, 250.0], ["M9", 55.6, 255.6],
  ["M9", 44.4, 294.4], ["M9", 44.4, 300.0], ["M9", 44.4, 305.6], ["M9", 50.0, 294.4], ["M9", 50.0, 300.0], ["M9", 50.0, 305.6], ["M9", 55.6, 294.4], ["M9", 55.6, 300.0], ["M9", 55.6, 305.6],
  ["M9", 44.4, 344.4], ["M9", 44.4, 350.0], ["M9", 44.4, 355.6], ["M9", 50.0, 344.4], ["M9", 50.0, 350.0], ["M9", 50.0, 355.6], ["M9", 55.6, 344.4], ["M9", 55.6, 350.0], ["M9", 55.6, 355.6],
  ["M9", 44.4, 394.4], ["M9", 44.4, 400.0], ["M9", 44.4, 405.6], ["M9", 50.0, 394.4], ["M9", 50.0, 400.0], ["M9", 50.0, 405.6], ["M9", 55.6, 394.4], ["M9", 55.6, 400.0], ["M9", 55.6, 405.6],
  ["M9", 94.4, 44.4], ["M9", 94.4, 50.0], ["M9", 94.4, 55.6], ["M9", 100.0, 44.4], ["M9", 100.0, 50.0], ["M9", 100.0, 55.6], ["M9", 105.6, 44.4], ["M9", 105.6, 50.0], ["M9", 105.6, 55.6],
  ["M9", 94.4, 94.4], ["M9", 94.4, 100.0], ["M9", 94.4, 105.6], ["M9", 100.0, 94.4], ["M9", 100.0, 100.0], ["M9", 100.0, 105.6], ["M9", 105.6, 94.4], ["M9", 105.6, 100.0], ["M9", 105.6, 105.6],
  ["M9", 94.4, 144.4], ["M9", 94.4, 150.0], ["M9", 94.4, 155.6], ["M9", 100.0, 144.4], ["M9", 100.0, 150.0], ["M9", 100.0, 155.6], ["M9", 105.6, 144.4], ["M9", 105.6, 150.0], ["M9", 105.6, 155.6],
  ["M9", 94.4, 194.4], ["M9", 94.4, 200.0], ["M9", 94.4, 205.6], ["M9", 100.0, 194.4], ["M9", 100.0, 200.0], ["M9", 100.0, 205.6], ["M9", 105.6, 194.4], ["M9", 105.6, 200.0], ["M9", 105.6, 205.6],
  ["M9", 94.4, 244.4], ["M9", 94.4, 250.0], ["M9", 94.4, 255.6], ["M9", 100.0, 244.4], ["M9", 100.0, 250.0], ["M9", 100.0, 255.6], ["M9", 105.6, 244.4], ["M9", 105.6, 250.0], ["M9", 105.6, 255.6],
  ["M9", 94.4, 294.4], ["M9", 94.4, 300.0], ["M9", 94.4, 305.6], ["M9", 100.0, 294.4], ["M9", 100.0, 300.0], ["M9", 100.0, 305.6], ["M9", 105.6, 294.4], ["M9", 105.6, 300.0], ["M9", 105.6, 305.6],
  ["M9", 94.4, 344.4], ["M9", 94.4, 350.0], ["M9", 94.4, 355.6], ["M9", 100.0, 344.4], ["M9", 100.0, 350.0], ["M9", 100.0, 355.6], ["M9", 105.6, 344.4], ["M9", 105.6, 350.0], ["M9", 105.6, 355.6],
  ["M9", 94.4, 394.4], ["M9", 94.4, 400.0], ["M9", 94.4, 405.6], ["M9", 100.0, 394.4], ["M9", 100.0, 400.0], ["M9", 100.0, 405.6], ["M9", 105.6, 394.4], ["M9", 105.6, 400.0], ["M9", 105.6, 405.6],
  ["M9", 144.4, 44.4], ["M9", 144.4, 50.0], ["M9", 144.4, 55.6], ["M9", 150.0, 44.4], ["M9", 150.0, 50.0], ["M9", 150.0, 55.6], ["M9", 155.6, 44.4], ["M9", 155.6, 50.0], ["M9", 155.6, 55.6],
  ["M9", 144.4, 94.4], ["M9", 144.4, 100.0], ["M9", 144.4, 105.6], ["M9", 150.0, 94.4], ["M9", 150.0, 100.0], ["M9", 150.0, 105.6], ["M9", 155.6, 94.4], ["M9", 155.6, 100.0], ["M9", 155.6, 105.6],
  ["M9", 144.4, 144.4], ["M9", 144.4, 150.0], ["M9", 144.4, 155.6], ["M9", 150.0, 144.4], ["M9", 150.0, 150.0], ["M9", 150.0, 155.6], ["M9", 155.6, 144.4], ["M9", 155.6, 150.0], ["M9", 155.6, 155.6],
  ["M9", 194.4, 44.4], ["M9", 194.4, 50.0], ["M9", 194.4, 55.6], ["M9", 200.0, 44.4], ["M9", 200.0, 50.0], ["M9", 200.0, 55.6], ["M9", 205.6, 44.4], ["M9", 205.6, 50.0], ["M9", 205.6, 55.6],
  ["M9", 194.4, 94.4], ["M9", 194.4, 100.0], ["M9", 194.4, 105.6], ["M9", 200.0, 94.4], ["M9", 200.0, 100.0], ["M9", 200.0, 105.6], ["M9", 205.6, 94.4], ["M9", 205.6, 100.0], ["M9", 205.6, 105.6],
  ["M9", 194.4, 144.4], ["M9", 194.4, 150.0], ["M9", 194.4, 155.6], ["M9", 200.0, 144.4], ["M9", 200.0, 150.0], ["M9", 200.0, 155.6], ["M9", 205.6, 144.4], ["M9", 205.6, 150.0], ["M9", 205.6, 155.6],
  ["M9", 244.4, 44.4], ["M9", 244.4, 50.0], ["M9", 244.4, 55.6], ["M9", 250.0, 44.4], ["M9", 250.0, 50.0], ["M9", 250.0, 55.6], ["M9", 255.6, 44.4], ["M9", 255.6, 50.0], ["M9", 255.6, 55.6],
  ["M9", 244.4, 94.4], ["M9", 244.4, 100.0], ["M9", 244.4, 105.6], ["M9", 250.0, 94.4], ["M9", 250.0, 100.0], ["M9", 250.0, 105.6], ["M9", 255.6, 94.4], ["M9", 255.6, 100.0], ["M9", 255.6, 105.6],
  ["M9", 244.4, 144.4], ["M9", 244.4, 150.0], ["M9", 244.4, 155.6], ["M9", 250.0, 144.4], ["M9", 250.0, 150.0], ["M9", 250.0, 155.6], ["M9", 255.6, 144.4], ["M9", 255.6, 150.0], ["M9", 255.6, 155.6],
]
