# Psammite-GEMV engine top level, 1.3 GHz grade: limits from the specification
# The grade serves HBM3 at 5.2 Gb/s: 64 pins fill a 256-bit stream at 1.3 GHz.
kind = "block"
kit = "asap7"
cells = 30000                     # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                 # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's SRAM powers, given at 1.2 GHz, scaled to 1.3 GHz
[power.macro_mw]
fakeram_256x64 = 2.17
fakeram7_128x64 = 1.63

# scan shift, 100 MHz on the functional clock port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# functional and MBIST, 1.3 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# vector unit interface, north edge: the neighbours' delays stay as in the 1.2 GHz grade
[[timing.port]]
name = "act_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

# DMA interface, south edge
[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.420]

# sustained workload: cycles per 8-token tile, 2,048 at 32 lanes plus 5%
[[goal]]
figure = "bench_tile_cycles"
max = 2150

# the same tile in time: 524,288 MACs per tile, in GMAC/s; 2,150 cycles at 0.769 ns
[[goal]]
figure = "gmac_per_s"
value = "524288.0 / (bench_tile_cycles * period_ns)"
min = 317

# March test of all 43 SRAMs with its command and status packets
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# the same outline as the 1.2 GHz grade
[[goal]]
figure = "die_area_um2"
max = 148400
