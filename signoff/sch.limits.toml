# SCH, the slice-parallel decode coordinator: the specification's limits
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the top level's own 80,000 cells, the boundary store hardened apart

[limits]
ir_drop_pct = 1.0              # static drop on each rail: the top's half of 2%, since the boundary store's own drop adds to it

[routing]
top_layer = "M7"               # M1 to M7 carry signals
top_supply_layer = "M9"        # M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_128x64 = 0.5
# The eight fakeram7_256x256 (2.0 mW each) are inside the hardened boundary store: its own limits carry them,
# and the top counts the block by its own run's power.

# Core clock: 1.05 GHz at SS 0.63 V 100 C, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.0286]

# Scan shift: 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Register ring: 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Decode cores, abutting: ports 0 to 3 west, 4 to 7 east
[[timing.port]]
name = ["core*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Stream parser, north
[[timing.port]]
name = ["prs_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Post-filter, south
[[timing.port]]
name = ["pf_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Register ring, north, timed against ring_clk
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Boundary-store drain: one record per bank per cycle, so a 480-record edge
# takes 480 / banks cycles (60 at eight banks, 240 at two)
[[goal]]
figure = "edge_drain_bank_cycles"
value = "bench_edge_drain_cycles * bench_boundary_banks"
max = 480

# Outline fixed at RTL freeze: 1.4:1, sized for 55% starting utilisation
# (die 429.84 x 307.26 um)
[[goal]]
figure = "die_area_um2"
min = 132072
max = 132073

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
