# SCH scan capture mode
# Times in ps, loads in fF.

# clk
# Capture runs at the functional period, so setup is checked launch to capture as in mission mode ("DFT Constraints for STA", section 12.5, 4. Concept).
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 28.6 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test configuration
# The tester drives the synchronised resets through the bypass ("DFT Constraints for STA", section 12.5, 4. Concept: test_mode = 1).
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here and timed as data against clk by its port budget, so a late fall of scan_en before the capture edge is seen ("DFT Constraints for STA", section 12.5, 4. Concept: constrain SE to the capture clock).

source flow/constraints/sch_ports.sdc
source flow/constraints/sch_crossings.sdc

# scan_en at the ring_clk registers
# The ring registers capture on their own 10 ns clock, so scan_en is bound
# there by one ring period in place of the one core period that the crossing
# from clk gives every other path. The crossing's own false hold still holds.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
