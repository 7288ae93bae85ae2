# QDEC top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                     # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.1                 # the top's share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 4.0, fakeram_256x128 = 4.0 }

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

[[timing.port]]
name = ["syn_valid", "syn_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["corr_valid", "corr_data*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_apply", "ring_capture"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out*", "ring_ready", "ring_done"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_slide_cycles_worst"
max = 4000

[[goal]]
figure = "die_area_um2"
max = 125000                      # the outline: 500 x 250 um on the 50 um bump array
