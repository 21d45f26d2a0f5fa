# SCH sign-off configuration, following the implementation
include = "signoff/sch.limits.toml"
design = "design.json"
# About twice the cells of the planned block, so every tool gets three times its time
patience = 3

[files]
synth = "build/sch/synth/sch.v"
def = "build/sch/6_final.def"
gds = "build/sch/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["flow/constraints/sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sch_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/sch_capture.sdc"]

# SRAM macros, with our own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# test ports, south, against clk
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clocks and resets, north
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func", "capture", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the two-flop synchronisers u_core_reset, u_ring_reset and u_core_reset_ring"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the tester drives the synchronised resets directly through the bypass mux, as a static input during a test"

# ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.status_request"]
to = ["u_ring.u_request_sync.stage1"]
reason = "the ring side's CONFIG and status requests enter clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_ack", "u_ring.status_ack"]
to = ["u_ring.u_ack_sync.stage1"]
reason = "the core side's acknowledges return to ring_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_word"]
reason = "CONFIG is held stable while its request is up and is captured on clk only when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_held"]
reason = "the status word is held from its capture until the ring side has copied it after the synchronised acknowledge"

[power]
workload = "test=workload"
corner = "TT"

# coverage
[[coverage.exclude]]
module = "sch_window"
text = ["else if (occupancy_sum < 0)"]
reason = "OCCUPANCY counts slots that hold a half: a bank reports a write only into an empty slot and a pair only out of a slot that an earlier, already counted write filled (a replace keeps the slot full and is not counted), so the sum never falls below zero and the floor at 0 is a safety net"

[[coverage.exclude]]
module = "sch_window"
text = ["else if (occupancy_sum > $signed({1'b0, OCCUPANCY_MAX}))"]
reason = "the count of slots holding a half cannot pass the number of slots, which is 2,048 at every bank count (B banks of 256 x 8 / B slots), so the ceiling at OCCUPANCY_MAX is a safety net"
