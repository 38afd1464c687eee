# Each partition's configuration sets sdc, the folder of its constraints.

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

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "op_*"
input_ns = [0.020, 0.600]

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.600]

[[timing.port]]
name = "bist_*"
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.500]

[[timing.port]]
name = "scan_*"
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "test_mode"
input_ns = [0.020, 0.600]

[[timing.port]]
name = "mbist_mode"
input_ns = [0.020, 0.600]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# The testbench holds the rest of the top, so its memories need models here too.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the ports drive and read nothing in the RTL"

# POWER
[power]
workload = "test=workload"
