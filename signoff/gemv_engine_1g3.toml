# Engine top-level sign-off, 1.3 GHz grade, release 2.1
# Release 2.1 is the grade's top of release 2.0 (interface revision B, built whole at 769 ps from the patched
# copy of the RTL that make writes under build/1g3) with interface revision C (eco/revision_c.patch) added by
# an ECO on every layer, after three metal-only attempts on the spare cells missed timing (runs/revision_c.rst).
# Its design is the revision-C copy that make writes under build/1g3/eco/revision_c (every bench run at
# revision C), its synthesis netlist is that copy's, and [frozen] holds it to release 2.0's top. The
# configuration of release 2.0 is that of its commit (README, Releases); the variables below can point the
# same file at release 2.0's top.
include = ["signoff/gemv_engine_1g3.limits.toml", "signoff/common/engine.toml"]
design = "$top_design"
patience = 4

# the partition's sign-off report that levels reads: its whole run, or its release run at a release
[vars]
partition_signoff = "build/1g3/signoff/gemv_partition_1g3"
top_design = "build/1g3/eco/revision_c/gemv_engine_1g3.json"
top_synth = "build/1g3/eco/revision_c/synth/synth.v"
top_layout = "build/1g3/gemv_engine/release"

[files]
synth = "$top_synth"
def = "$top_layout/final.def"
gds = "$top_layout/final.gds"

# The ECO adds 26 cells beside the loads that it moves, with every other cell locked, uses one spare flop
# (on the clock tree from the start), and routes the nets that it touched; no cell of release 2.0 moves or
# goes, and the clock tree, pins and outline stay. The base layers are not frozen, since new cells stand on them.
[frozen]
start = "build/1g3/gemv_engine/final/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.1 is release 2.0 with interface revision C as an ECO on every layer; the spare cells alone missed timing (runs/revision_c.rst)"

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
