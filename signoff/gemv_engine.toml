# Engine top-level sign-off, release 1.2
# Release 1.2 is the signed-off top of release 1.1, built from the frozen RTL, with interface revision B
# (eco/revision_b.patch) added by a functional ECO on every layer. Its design is the patched copy of the
# RTL that make writes under build/eco/revision_b (design.json there, every bench run at revision B),
# its synthesis netlist is that copy's, and [frozen] holds it to the top of release 1.1.
# The configuration of release 1.1 is that of its commit (README, Releases).
include = ["signoff/gemv_engine.limits.toml", "signoff/common/engine.toml"]
design = "build/eco/revision_b/design.json"
patience = 4

# the partition's sign-off report that levels reads: its whole run, or its release run at a release
[vars]
partition_signoff = "build/signoff/gemv_partition"

[files]
synth = "build/eco/revision_b/synth/synth.v"
def = "build/gemv_engine/release/final.def"
gds = "build/gemv_engine/release/final.gds"

# The ECO adds cells beside the loads that it moves, with every other cell locked, and routes the
# nets that it touched; pins, their order and the outline stay those of release 1.1.
[frozen]
start = "build/gemv_engine/final/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 is release 1.1 with the functional ECO of interface revision B; the spare cells alone could not carry it in time (flow/README.rst, Later functional and metal-only ECOs)"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_engine_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_shift.sdc"]

[[macro]]
name = "gemv_partition"
lef = "build/gemv_partition/views/gemv_partition.lef"
gds = "build/gemv_partition/final/final.gds"
lib = { slow = "build/gemv_partition/views/gemv_partition_slow.lib", fast = "build/gemv_partition/views/gemv_partition_fast.lib", typical = "build/gemv_partition/views/gemv_partition_typical.lib" }
report = "$partition_signoff/report.json"
