# Psammite-GEMV engine top level, low-power release of the 1.2 GHz product:
# limits from the specification, with the power that the die's plan leaves an engine
kind = "block"
kit = "asap7"
cells = 30000                     # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                 # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.5

# scan shift, 100 MHz on the functional clock port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# functional and MBIST, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# vector unit interface, north edge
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

# sustained workload: cycles per 8-token tile, as in release 1.2, so that
# power is not bought with throughput
[[goal]]
figure = "bench_tile_cycles"
max = 2049

# March test of all 43 SRAMs with its command and status packets
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# outline at RTL freeze: eight partition outlines, the spine and 10 um
# channels, 287.928 x 515.160 um (1.79 times as tall as it is wide)
[[goal]]
figure = "die_area_um2"
max = 148400

# workload power at the typical corner: 64 engines within 19.4 W at 1.2 GHz
# (337.0 mW in release 1.2)
[[goal]]
figure = "power_mw"
max = 303
