# Boundary store, scan shift mode
# Times in ps, loads in fF.

# clk
# The tester drives the clock at 10 ns ("DFT Constraints for STA", section 12.5, 4. Concept: a slow shift clock).
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test configuration
# Every scan flop takes its scan input ("DFT Constraints for STA", section 12.5, 4. Concept: scan_enable = 1 is shift).
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/sch_bstore_ports.sdc
