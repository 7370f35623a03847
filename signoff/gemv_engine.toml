# Engine top-level sign-off
include = "signoff/gemv_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gemv_engine/synth/synth.v"
def = "build/gemv_engine/final/final.def"
gds = "build/gemv_engine/final/final.gds"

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
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv", "tb/sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv", "tb/sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv", "tb/sram_fault_pkg.sv"]

[[macro]]
name = "gemv_partition"
lef = "build/gemv_partition/views/gemv_partition.lef"
gds = "build/gemv_partition/final/final.gds"
lib = { slow = "build/gemv_partition/views/gemv_partition_slow.lib", fast = "build/gemv_partition/views/gemv_partition_fast.lib", typical = "build/gemv_partition/views/gemv_partition_typical.lib" }

# asynchronous reset into the two-flop synchronizer at the south end
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous at the port and enters only the reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"
