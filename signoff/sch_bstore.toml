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
input_ns = [0.0, 0.400]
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

# Netlist structure
[[allow]]
what = "constant_output"
names = [
  "task_data[57]", "task_data[58]", "task_data[59]", "task_data[60]", "task_data[61]", "task_data[62]",
  "task_data[63]", "task_data[64]", "task_data[65]", "task_data[66]", "task_data[67]", "task_data[68]",
  "task_data[69]", "task_data[70]", "task_data[71]", "task_data[72]", "task_data[73]", "task_data[74]",
  "task_data[75]", "task_data[76]", "task_data[77]", "task_data[78]", "task_data[79]", "task_data[80]",
  "task_data[81]", "task_data[82]", "task_data[83]", "task_data[84]", "task_data[85]", "task_data[86]",
  "task_data[87]", "task_data[88]", "task_data[89]", "task_data[90]", "task_data[91]", "task_data[92]",
  "task_data[93]", "task_data[94]", "task_data[95]",
]
reason = "task bits 95:57 are zero by the interface (task encoding); the top's register slice does not store them"

[[allow]]
what = "unread_input"
names = [
  "queue_entry[29]", "queue_entry[30]", "queue_entry[334]", "queue_entry[335]", "queue_entry[639]",
  "queue_entry[640]", "queue_entry[944]", "queue_entry[945]", "queue_entry[1249]", "queue_entry[1250]",
  "queue_entry[1554]", "queue_entry[1555]", "queue_entry[1859]", "queue_entry[1860]", "queue_entry[2164]",
  "queue_entry[2165]", "set_open[33]", "set_open[34]", "set_open[35]", "set_open[36]",
]
reason = "with two banks a queue entry's bank number is its bit 28 alone, so bits 30:29 of each 305-bit entry (bank bits 2:1) are not read; set_open bits 36:33 are the top four bits of the new set's sequence number, and the window, which holds at most 16 sets in sequence order, takes a set's place from the low four bits"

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
