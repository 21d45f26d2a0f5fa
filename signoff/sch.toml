# SCH sign-off configuration, following the implementation
include = "signoff/sch.limits.toml"
design = "design.json"
patience = 2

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

# The hardened boundary store, from its own build; simulated as its RTL
[[macro]]
name = "sch_bstore"
lef = "build/sch_bstore/views/sch_bstore.lef"
gds = "build/sch_bstore/views/sch_bstore.gds"
lib = { slow = "build/sch_bstore/views/sch_bstore_ss.lib", typical = "build/sch_bstore/views/sch_bstore_tt.lib", fast = "build/sch_bstore/views/sch_bstore_ff.lib" }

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

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from its clk flops to the ring_clk flops at its tail, added by scan stitching"

[[allow]]
what = "constant_output"
names = [
  "pf_task_data[57]", "pf_task_data[58]", "pf_task_data[59]", "pf_task_data[60]", "pf_task_data[61]", "pf_task_data[62]",
  "pf_task_data[63]", "pf_task_data[64]", "pf_task_data[65]", "pf_task_data[66]", "pf_task_data[67]", "pf_task_data[68]",
  "pf_task_data[69]", "pf_task_data[70]", "pf_task_data[71]", "pf_task_data[72]", "pf_task_data[73]", "pf_task_data[74]",
  "pf_task_data[75]", "pf_task_data[76]", "pf_task_data[77]", "pf_task_data[78]", "pf_task_data[79]", "pf_task_data[80]",
  "pf_task_data[81]", "pf_task_data[82]", "pf_task_data[83]", "pf_task_data[84]", "pf_task_data[85]", "pf_task_data[86]",
  "pf_task_data[87]", "pf_task_data[88]", "pf_task_data[89]", "pf_task_data[90]", "pf_task_data[91]", "pf_task_data[92]",
  "pf_task_data[93]", "pf_task_data[94]", "pf_task_data[95]",
]
reason = "task bits 95:57 are zero by the interface (task encoding)"

[[allow]]
what = "unread_input"
names = [
  "core*_evt_data[20]", "core*_evt_data[21]", "core*_evt_data[22]", "core*_evt_data[23]", "core*_evt_data[24]", "core*_evt_data[25]",
  "core*_evt_data[26]", "core*_evt_data[27]", "core*_evt_data[28]", "core*_evt_data[29]", "core*_evt_data[30]", "core*_evt_data[31]",
  "core*_rec_data[11]", "core*_rec_data[12]", "core*_rec_data[13]", "core*_rec_data[14]", "core*_rec_data[15]", "core*_rec_data[16]",
  "core*_rec_data[17]",
  "prs_desc_data[35]", "prs_desc_data[36]", "prs_desc_data[37]", "prs_desc_data[38]", "prs_desc_data[39]", "prs_desc_data[40]",
  "prs_desc_data[41]", "prs_desc_data[42]", "prs_desc_data[43]", "prs_desc_data[44]", "prs_desc_data[45]", "prs_desc_data[46]",
  "prs_desc_data[47]", "prs_desc_data[56]", "prs_desc_data[57]", "prs_desc_data[58]", "prs_desc_data[59]", "prs_desc_data[60]",
  "prs_desc_data[61]", "prs_desc_data[62]", "prs_desc_data[63]",
]
reason = "bits the interface defines as zero or ignored on input: event bits 31:20, record bits 17:11 (the store writes the sender's slice-table index there), descriptor bits 47:35 and 63:56"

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

# scan output of the ring_clk segment
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "the chain that holds the ring_clk flops ends on them, so its scan_out pin takes a ring_clk register; the tester reads scan_out only while shifting, when both clocks come from its one 10 ns source and the shift mode times them together"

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
