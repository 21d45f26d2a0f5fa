# SCH scan shift mode
# Times in ps, loads in fF.

# clk and ring_clk
# The tester drives both clocks at 10 ns from one source, so they are timed together and the chain segment that crosses between them gets ordinary setup and hold checks ("DFT Constraints for STA", section 12.5, 4. Concept: a slow shift clock; "Scan Chain Insertion with DFT Compiler", Output Results: the scan SDC differs from the functional one mainly in its clocks).
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# test configuration
# Reset bypass on ("DFT Constraints for STA", section 12.5, 4. Concept: test_mode = 1).
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input, so the check that matters is hold between neighbours on the chain ("DFT Constraints for STA", section 12.5, 4. Concept: scan_enable = 1 is shift).
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/sch_ports.sdc
