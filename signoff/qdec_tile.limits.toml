# QDEC tile: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 50000                     # twice the planned 25,000

[limits]
ir_drop_pct = 0.3                 # the tile's share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 9188                        # the outline at 54%: die 104.706 x 87.75 um (core 102.55 x 85.59 um) of the frozen RTL
