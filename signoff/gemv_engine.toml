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

# every port is driven by a BUFx4 and loaded with 10 fF, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan data is not used at speed, so the scan ports leave most of the period to the chains' ends
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# scan shift at 10 ns: a quarter period each way for the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the functional interfaces keep their budgets during scan shift
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.420]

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
