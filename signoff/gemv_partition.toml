# Partition sign-off
include = "signoff/gemv_partition.limits.toml"
design = "designs/gemv_partition.json"

[files]
synth = "build/gemv_partition/synth/synth.v"
def = "build/gemv_partition/final/final.def"
gds = "build/gemv_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_partition_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_partition_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_partition_shift.sdc"]

# partition port budgets: half a period for the top-level wire, half for the edge register
# every port is driven by a BUFx4 and loaded with 10 fF, as the constraints set them
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift keeps the same split of its 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv", "tb/sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv", "tb/sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv", "tb/sram_fault_pkg.sv"]

# pair index bits that the partition does not need
[[allow]]
what = "unread_input"
names = ["bc_first_pair[0]", "bc_first_pair[1]", "bc_first_pair[5]", "bc_first_pair[6]", "bc_first_pair[7]"]
reason = "the partition reads bits 4 to 2 of bc_first_pair alone: bits 1 and 0 are zero whenever bc_first is set, and the token in bits 7 to 5 reaches it as the exponents bc_exp0 and bc_exp1"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# power over the steady state of the full-rate workload, from the first pass
# of its second tile to the first pass of its last
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
