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
# The bumps that feed each outline stand in a file of their own.
[power]
workload = "test=workload"
