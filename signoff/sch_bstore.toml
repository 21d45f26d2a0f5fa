# Boundary store sign-off configuration, following the implementation
include = "signoff/sch_bstore.limits.toml"
design = "designs/sch_bstore.json"
patience = 2

[files]
synth = "build/sch_bstore/synth/sch_bstore.v"
def = "build/sch_bstore/6_final.def"
gds = "build/sch_bstore/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["flow/constraints/sch_bstore_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sch_bstore_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/sch_bstore_capture.sdc"]

# SRAM macros, with our own simulation model
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# scan_en comes from the top's test pins through its buffer tree
[[timing.port]]
name = ["scan_en"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Pin budgets: the top's side of each path (specification, Boundary store pins)
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 segments after global placement"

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
