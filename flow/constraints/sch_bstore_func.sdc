# Boundary store, functional mode
# Times in ps, loads in fF.

# clk
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 28.6 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test configuration
# Scan muxes and clock gate test enables off ("Scan Chain Insertion with DFT Compiler", Scan Chain: SE = 0 is function mode).
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/sch_bstore_ports.sdc
