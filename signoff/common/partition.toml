# Partition sign-off: the part that every grade shares
# Each grade's configuration (signoff/gemv_partition*.toml) includes this file beside its limits.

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
