# Psammite-GEMV partition, low-power release of the 1.2 GHz product: limits
# from the specification, with the power that the die's plan leaves a partition
kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                 # the partition's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 4.0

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

# outline at RTL freeze: 53% standard-cell utilization of the core that the
# SRAMs leave free, 117.882 x 104.220 um
[[goal]]
figure = "die_area_um2"
max = 12300

# workload power at the typical corner: 39.00 mW in release 1.2, and eight
# partitions and the top within the engine's 303 mW
[[goal]]
figure = "power_mw"
max = 35.0
