# SCH boundary store, hardened inside sch: the specification's limits
kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice its own 85,000 cells at two banks

[limits]
ir_drop_pct = 1.0              # static drop on each rail: the block's half of 2%, added to the top's at its pins

[routing]
top_layer = "M7"               # M1 to M7 carry signals
top_supply_layer = "M9"        # its vertical M9 straps are its supply pins, continued by the top's M9

[power]
macro_mw.fakeram7_256x256 = 2.0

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
