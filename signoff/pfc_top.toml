include = "signoff/pfc_top.limits.toml"
design = "design.json"

[vars]
part_views = "build/pfc_part/views"

[files]
synth = "build/pfc_top/synth/pfc_top.v"
def = "build/pfc_top/final/pfc_top.def"
gds = "build/pfc_top/final/pfc_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfc_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pfc_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfc_top/shift.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "u_ctrl.u_ring_node.request_toggle", "u_ctrl.u_ring_handshake.acknowledge_toggle", "u_ctrl.u_ring_node.header[7]", "u_ctrl.u_ring_node.address", "u_ctrl.u_ring_node.data", "u_ctrl.u_ring_handshake.response_error", "u_ctrl.u_ring_handshake.response_data"]
modes = ["shift"]
reason = "in scan shift both clocks come in phase from the tester and are timed as one, every flop but the synchronizers' first stages takes its scan input, and the first stages are read by nothing"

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
lef = "$part_views/pfc_part.lef"
gds = "build/pfc_part/final/pfc_part.gds"
lib = { slow = "$part_views/pfc_part_SS.lib", typical = "$part_views/pfc_part_TT.lib", fast = "$part_views/pfc_part_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the ports drive and read nothing in the RTL"

# POWER
[power]
workload = "test=workload"
