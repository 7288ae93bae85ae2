# QDEC tile: implementation settings for sign-off

include = "signoff/qdec_tile.limits.toml"
design = "designs/qdec_tile.json"

[files]
synth = "build/tile/synth/qdec_tile.v"
def = "build/tile/final.def"
gds = "build/tile/qdec_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec_tile.shift.sdc"]

# Port budgets of the tile, derived in the tile budget chapter of the
# specification. Core ports keep their budgets in mode shift, where the
# functional outputs take the longer cycle.
[[timing.port]]
name = ["bc_*", "core_rst_n", "tile_id*"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["west_*_in*", "east_*_in*"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["west_*_out*", "east_*_out*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["west_*_out*", "east_*_out*"]
modes = ["shift"]
output_ns = [0.0, 9.65]

[[timing.port]]
name = "rd_*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
output_ns = [0.0, 9.7]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_capture", "ring_frozen", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_capture", "ring_frozen", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# The process and thermal monitor, a black box in the keep-out

# Margins of release 1.3 for metal-only changes through the spares. Setup
# at SS covers the longest spare connection as built (23.2 um, 20.0 ps, from
# the spare wire delay report) and at least 10 ps; hold keeps 3 ps at SS and FF.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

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
name = "tile_monitor"
lef = "views/tile_monitor.lef"
lib = { slow = "views/tile_monitor_slow.lib", typical = "views/tile_monitor_typical.lib", fast = "views/tile_monitor_fast.lib" }
model = ["tb/models/tile_monitor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into chains 0 to 4 after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only bypasses reset synchronizers, and the tile has none, since it receives both resets already synchronized; the port stays so that every tile and the top share one test interface"

# Ring to core crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring_frozen"]
to = ["u_frozen_sync.sample*"]
stages = 3
reason = "the ring controller's frozen flag, a ring-domain flip-flop at the top, held for at least one ring cycle"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_stage.q*"]
to = ["*u_edge.weight_half*"]
reason = "the working weights load through clock gates that open only while u_frozen_sync reads the ring frozen, and a frozen ring does not shift"

# Power over the decode of the peak burst, which the workload run marks
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
