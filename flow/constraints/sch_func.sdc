# SCH functional mode
# Times in ps, loads in fF.

# clk
create_clock -name clk -period 952 [get_ports clk]
# Setup margin is 3% of the period, rounded up to the locked 28.6 ps.
set_clock_uncertainty -setup 28.6 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test configuration
# Mission topology: reset bypass off ("DFT Constraints for STA", section 12.5, 4. Concept).
set_case_analysis 0 [get_ports test_mode]
# Scan muxes and clock gate test enables off ("Scan Chain Insertion with DFT Compiler", Scan Chain: SE = 0 is function mode).
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/sch_ports.sdc
source flow/constraints/sch_crossings.sdc
