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

# ring_clk into the core's functional inputs
# With scan_en high every scan flop takes SI, so what a ring_clk register sends to a clk flop's D pin is never captured in shift, and its hold check is dropped. Kept, it made repair put about 0.8 ns of hold cells on the status handshake's request ahead of its synchroniser, which the crossing's 952 ps bound in function then missed (-15.6 ps at sign-off, run 54). Chain 13's tail out of the ring segment to scan_out[13] stays timed.
set ring_fed_d_pins {}
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend ring_fed_d_pins $pin
  }
}
set_false_path -hold -from [get_clocks ring_clk] -to $ring_fed_d_pins

source flow/constraints/sch_ports.sdc
