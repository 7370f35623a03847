# Engine top-level sign-off, release 1.3
# Release 1.3 is the 1.2 GHz product built again on all layers for power, from the patched copy of the RTL
# (revision B with power/release_1_3.patch) and the design description that make writes under build/lp
# (make GRADE=lp, README, Usage). Clock, ports, modes, bench and workload are release 1.2's, and the top is
# signed off as routed, with no ECO.
include = ["signoff/gemv_engine_lp.limits.toml", "signoff/common/engine.toml"]
design = "build/lp/designs/gemv_engine_lp.json"
patience = 4

# the partition's sign-off report that levels reads: its whole run, or its release run at a release
[vars]
partition_signoff = "build/lp/signoff/gemv_partition_lp"

[files]
synth = "build/lp/gemv_engine/synth/synth.v"
def = "build/lp/gemv_engine/release/final.def"
gds = "build/lp/gemv_engine/release/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_lp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_engine_lp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_lp_shift.sdc"]

[[macro]]
name = "gemv_partition"
lef = "build/lp/gemv_partition/views/gemv_partition.lef"
gds = "build/lp/gemv_partition/final/final.gds"
lib = { slow = "build/lp/gemv_partition/views/gemv_partition_slow.lib", fast = "build/lp/gemv_partition/views/gemv_partition_fast.lib", typical = "build/lp/gemv_partition/views/gemv_partition_typical.lib" }
report = "$partition_signoff/report.json"
