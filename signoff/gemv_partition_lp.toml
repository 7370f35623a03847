# Partition sign-off, release 1.3
# Release 1.3 is the partition of release 1.2 built again for power, from the patched copy of the RTL (revision
# B with power/release_1_3.patch) and the design description that make writes under build/lp (make GRADE=lp,
# README, Usage). Clock, ports, modes, bench and workload are release 1.2's.
include = ["signoff/gemv_partition_lp.limits.toml", "signoff/common/partition.toml"]
design = "build/lp/designs/gemv_partition_lp.json"

[files]
synth = "build/lp/gemv_partition/synth/synth.v"
def = "build/lp/gemv_partition/final/final.def"
gds = "build/lp/gemv_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_partition_lp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_partition_lp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_partition_lp_shift.sdc"]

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
# of its second tile to the first pass of its last, as in release 1.2
[power]
workload = "test=workload,revision=B"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
