# Partition sign-off, 1.3 GHz grade
# The grade is the partition of release 1.2 built again at 769 ps, from the patched copy of the RTL and the
# grade's own design description that make writes under build/1g3 (make GRADE=1g3, releases document,
# section Release 2.0).
include = ["signoff/gemv_partition_1g3.limits.toml", "signoff/common/partition.toml"]
design = "build/1g3/designs/gemv_partition_1g3.json"

[files]
synth = "build/1g3/gemv_partition/synth/synth.v"
def = "build/1g3/gemv_partition/final/final.def"
gds = "build/1g3/gemv_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_partition_1g3_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_partition_1g3_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_partition_1g3_shift.sdc"]

# partition port budgets: half a period for the top-level wire, half for the edge register
# every port is driven by a BUFx4 and loaded with 10 fF, as the constraints set them
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# power over the steady state of the full-rate workload, from the first pass
# of its second tile to the first pass of its last
[power]
workload = "test=workload,revision=B"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
