# Psammite-GEMV partition, 1.3 GHz grade: limits from the specification
# The grade serves HBM3 at 5.2 Gb/s: 64 pins fill a 256-bit stream at 1.3 GHz.
kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                 # the partition's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the specification's SRAM powers, given at 1.2 GHz, scaled to 1.3 GHz
[power.macro_mw]
fakeram_256x64 = 2.17
fakeram7_64x256 = 4.33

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

# the same outline as the 1.2 GHz grade
[[goal]]
figure = "die_area_um2"
max = 12300
