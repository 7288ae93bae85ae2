# QDEC top: implementation settings for sign-off

include = "signoff/qdec_top.limits.toml"
design = "designs/qdec_top.json"
patience = 4

[vars]
tile = "build/tile"
tile_report = "build/signoff/qdec_tile/report.json"

[files]
synth = "build/top/synth/qdec_top.v"
def = "build/top/final.def"
gds = "build/top/qdec_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec_top.shift.sdc"]

# Port budgets beyond the specification's limits
# In mode func the ready signals take the budgets of their streams, the scan
# ports a bound only, and the asynchronous resets a zero delay that only
# makes their bounded paths clocked. Every port has 4 ns of the 10 ns shift
# cycle.
[[timing.port]]
name = ["scan_in[4]", "scan_in[9]", "scan_in[14]", "scan_in[19]", "scan_in[24]", "scan_in[29]", "scan_in[34]", "scan_in[39]", "scan_in[44]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[4]", "scan_out[9]", "scan_out[14]", "scan_out[19]", "scan_out[24]", "scan_out[29]", "scan_out[34]", "scan_out[39]", "scan_out[44]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.20]

[[timing.port]]
name = ["corr_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["syn_ready"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["syn_valid", "syn_data*", "corr_ready", "ring_in*", "ring_shift", "ring_apply", "ring_capture", "core_rst_n", "ring_rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["syn_ready", "corr_valid", "corr_data*", "ring_out*", "ring_ready", "ring_done", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# SRAMs, with the project's behavioural models

# Margins of release 1.3 for metal-only changes through the spares. Setup
# at SS covers the longest spare connection as built (44.1 um, 37.7 ps, from
# the spare wire delay report) and at least 10 ps; hold keeps 3 ps at SS and FF.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.038

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.038

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.003

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The hardened tile, from its own build
[[macro]]
name = "qdec_tile"
lef = "$tile/qdec_tile.lef"
gds = "$tile/qdec_tile.gds"
lib = { slow = "$tile/qdec_tile_slow.lib", typical = "$tile/qdec_tile_typical.lib", fast = "$tile/qdec_tile_fast.lib" }
report = "$tile_report"

# The monitor inside each tile
[[macro]]
name = "tile_monitor"
lef = "views/tile_monitor.lef"
lib = { slow = "views/tile_monitor_slow.lib", typical = "views/tile_monitor_typical.lib", fast = "views/tile_monitor_fast.lib" }
model = ["tb/models/tile_monitor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops become scan flip-flops and are stitched into chains 40 to 44 after placement"

# Reserved beat bits
[[allow]]
what = "unread_input"
names = ["syn_data[49]", "syn_data[50]", "syn_data[51]", "syn_data[52]", "syn_data[53]", "syn_data[54]", "syn_data[55]", "syn_data[56]", "syn_data[57]", "syn_data[58]", "syn_data[59]", "syn_data[60]", "syn_data[61]", "syn_data[62]", "syn_data[63]"]
reason = "bits 63 to 49 of the syndrome beat are reserved and ignored, as the interface specification gives them"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each sampled by its own three-stage qdec_reset_sync; in mode shift test_mode bypasses it and the SDC times both resets as inputs"

# Apply handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.request_q*"]
to = ["u_apply_req_sync.sample*"]
stages = 3
reason = "apply_req from the ring domain, held until the core's acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.apply_ack*"]
to = ["u_ring_ctrl.u_ack_sync.sample*"]
stages = 3
reason = "apply_ack from the core domain, held until the request is seen low"

# Frozen flag to the tiles
[[crossing]]
scheme = "other"
from = ["u_ring_ctrl.frozen_q*"]
reason = "ring_frozen enters a three-stage qdec_sync inside each tile, which the tile's own sign-off checks; at the top it is one ring-domain flip-flop wired to the eight tile pins"

# Bump feed points: two straps of each bump's own net under its 20 um pad, on
# the 50 um checkerboard of the 500 x 250 um die. The power grid script writes
# the list for the die it builds, and this copy must follow it.
[power]
mode = "func"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["M9", 17.5, 20.0], ["M9", 17.5, 30.0], ["M9", 27.5, 20.0], ["M9", 27.5, 30.0], ["M9", 17.5, 120.0], ["M9", 17.5, 130.0], ["M9", 27.5, 120.0], ["M9", 27.5, 130.0], ["M9", 17.5, 220.0], ["M9", 17.5, 230.0], ["M9", 27.5, 220.0], ["M9", 27.5, 230.0], ["M9", 67.5, 70.0], ["M9", 67.5, 80.0], ["M9", 77.5, 70.0], ["M9", 77.5, 80.0], ["M9", 67.5, 170.0], ["M9", 67.5, 180.0], ["M9", 77.5, 170.0], ["M9", 77.5, 180.0], ["M9", 117.5, 20.0], ["M9", 117.5, 30.0], ["M9", 127.5, 20.0], ["M9", 127.5, 30.0], ["M9", 117.5, 120.0], ["M9", 117.5, 130.0], ["M9", 127.5, 120.0], ["M9", 127.5, 130.0], ["M9", 117.5, 220.0], ["M9", 117.5, 230.0], ["M9", 127.5, 220.0], ["M9", 127.5, 230.0], ["M9", 167.5, 70.0], ["M9", 167.5, 80.0], ["M9", 177.5, 70.0], ["M9", 177.5, 80.0], ["M9", 167.5, 170.0], ["M9", 167.5, 180.0], ["M9", 177.5, 170.0], ["M9", 177.5, 180.0], ["M9", 217.5, 20.0], ["M9", 217.5, 30.0], ["M9", 227.5, 20.0], ["M9", 227.5, 30.0], ["M9", 217.5, 120.0], ["M9", 217.5, 130.0], ["M9", 227.5, 120.0], ["M9", 227.5, 130.0], ["M9", 217.5, 220.0], ["M9", 217.5, 230.0], ["M9", 227.5, 220.0], ["M9", 227.5, 230.0], ["M9", 267.5, 70.0], ["M9", 267.5, 80.0], ["M9", 277.5, 70.0], ["M9", 277.5, 80.0], ["M9", 267.5, 170.0], ["M9", 267.5, 180.0], ["M9", 277.5, 170.0], ["M9", 277.5, 180.0], ["M9", 317.5, 20.0], ["M9", 317.5, 30.0], ["M9", 327.5, 20.0], ["M9", 327.5, 30.0], ["M9", 317.5, 120.0], ["M9", 317.5, 130.0], ["M9", 327.5, 120.0], ["M9", 327.5, 130.0], ["M9", 317.5, 220.0], ["M9", 317.5, 230.0], ["M9", 327.5, 220.0], ["M9", 327.5, 230.0], ["M9", 367.5, 70.0], ["M9", 367.5, 80.0], ["M9", 377.5, 70.0], ["M9", 377.5, 80.0], ["M9", 367.5, 170.0], ["M9", 367.5, 180.0], ["M9", 377.5, 170.0], ["M9", 377.5, 180.0], ["M9", 417.5, 20.0], ["M9", 417.5, 30.0], ["M9", 427.5, 20.0], ["M9", 427.5, 30.0], ["M9", 417.5, 120.0], ["M9", 417.5, 130.0], ["M9", 427.5, 120.0], ["M9", 427.5, 130.0], ["M9", 417.5, 220.0], ["M9", 417.5, 230.0], ["M9", 427.5, 220.0], ["M9", 427.5, 230.0], ["M9", 467.5, 70.0], ["M9", 467.5, 80.0], ["M9", 477.5, 70.0], ["M9", 477.5, 80.0], ["M9", 467.5, 170.0], ["M9", 467.5, 180.0], ["M9", 477.5, 170.0], ["M9", 477.5, 180.0]]
sources.VSS = [["M9", 22.5, 70.0], ["M9", 22.5, 80.0], ["M9", 32.5, 70.0], ["M9", 32.5, 80.0], ["M9", 22.5, 170.0], ["M9", 22.5, 180.0], ["M9", 32.5, 170.0], ["M9", 32.5, 180.0], ["M9", 72.5, 20.0], ["M9", 72.5, 30.0], ["M9", 82.5, 20.0], ["M9", 82.5, 30.0], ["M9", 72.5, 120.0], ["M9", 72.5, 130.0], ["M9", 82.5, 120.0], ["M9", 82.5, 130.0], ["M9", 72.5, 220.0], ["M9", 72.5, 230.0], ["M9", 82.5, 220.0], ["M9", 82.5, 230.0], ["M9", 122.5, 70.0], ["M9", 122.5, 80.0], ["M9", 132.5, 70.0], ["M9", 132.5, 80.0], ["M9", 122.5, 170.0], ["M9", 122.5, 180.0], ["M9", 132.5, 170.0], ["M9", 132.5, 180.0], ["M9", 172.5, 20.0], ["M9", 172.5, 30.0], ["M9", 182.5, 20.0], ["M9", 182.5, 30.0], ["M9", 172.5, 120.0], ["M9", 172.5, 130.0], ["M9", 182.5, 120.0], ["M9", 182.5, 130.0], ["M9", 172.5, 220.0], ["M9", 172.5, 230.0], ["M9", 182.5, 220.0], ["M9", 182.5, 230.0], ["M9", 222.5, 70.0], ["M9", 222.5, 80.0], ["M9", 232.5, 70.0], ["M9", 232.5, 80.0], ["M9", 222.5, 170.0], ["M9", 222.5, 180.0], ["M9", 232.5, 170.0], ["M9", 232.5, 180.0], ["M9", 272.5, 20.0], ["M9", 272.5, 30.0], ["M9", 282.5, 20.0], ["M9", 282.5, 30.0], ["M9", 272.5, 120.0], ["M9", 272.5, 130.0], ["M9", 282.5, 120.0], ["M9", 282.5, 130.0], ["M9", 272.5, 220.0], ["M9", 272.5, 230.0], ["M9", 282.5, 220.0], ["M9", 282.5, 230.0], ["M9", 322.5, 70.0], ["M9", 322.5, 80.0], ["M9", 332.5, 70.0], ["M9", 332.5, 80.0], ["M9", 322.5, 170.0], ["M9", 322.5, 180.0], ["M9", 332.5, 170.0], ["M9", 332.5, 180.0], ["M9", 372.5, 20.0], ["M9", 372.5, 30.0], ["M9", 382.5, 20.0], ["M9", 382.5, 30.0], ["M9", 372.5, 120.0], ["M9", 372.5, 130.0], ["M9", 382.5, 120.0], ["M9", 382.5, 130.0], ["M9", 372.5, 220.0], ["M9", 372.5, 230.0], ["M9", 382.5, 220.0], ["M9", 382.5, 230.0], ["M9", 422.5, 70.0], ["M9", 422.5, 80.0], ["M9", 432.5, 70.0], ["M9", 432.5, 80.0], ["M9", 422.5, 170.0], ["M9", 422.5, 180.0], ["M9", 432.5, 170.0], ["M9", 432.5, 180.0], ["M9", 472.5, 20.0], ["M9", 472.5, 30.0], ["M9", 482.5, 20.0], ["M9", 482.5, 30.0], ["M9", 472.5, 120.0], ["M9", 472.5, 130.0], ["M9", 482.5, 120.0], ["M9", 482.5, 130.0], ["M9", 472.5, 220.0], ["M9", 472.5, 230.0], ["M9", 482.5, 220.0], ["M9", 482.5, 230.0]]
