# Partition sign-off
include = ["signoff/gemv_partition.limits.toml", "signoff/common/partition.toml"]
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

# power over the steady state of the full-rate workload, from the first pass
# of its second tile to the first pass of its last
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
