# Engine top-level sign-off, 1.3 GHz grade
# The grade is the engine of release 1.2 (interface revision B) built again at 769 ps, from the patched copy
# of the RTL and the grade's own design description that make writes under build/1g3 (make GRADE=1g3,
# README, The 1.3 GHz grade). Its top is built whole from that RTL, so it has no frozen start.
include = ["signoff/gemv_engine_1g3.limits.toml", "signoff/common/engine.toml"]
design = "build/1g3/designs/gemv_engine_1g3.json"
patience = 4

# the partition's sign-off report that levels reads: its whole run, or its release run at a release
[vars]
partition_signoff = "build/1g3/signoff/gemv_partition_1g3"

[files]
synth = "build/1g3/gemv_engine/synth/synth.v"
def = "build/1g3/gemv_engine/final/final.def"
gds = "build/1g3/gemv_engine/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_1g3_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_engine_1g3_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_1g3_shift.sdc"]

[[macro]]
name = "gemv_partition"
lef = "build/1g3/gemv_partition/views/gemv_partition.lef"
gds = "build/1g3/gemv_partition/final/final.gds"
lib = { slow = "build/1g3/gemv_partition/views/gemv_partition_slow.lib", fast = "build/1g3/gemv_partition/views/gemv_partition_fast.lib", typical = "build/1g3/gemv_partition/views/gemv_partition_typical.lib" }
report = "$partition_signoff/report.json"
