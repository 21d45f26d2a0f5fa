# Boundary store, scan capture mode
# Times in ps, loads in fF.

# clk
# Capture runs at the functional period ("DFT Constraints for STA", section 12.5, 4. Concept).
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 28.6 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free and timed as data against clk by its pin budget ("DFT Constraints for STA", section 12.5, 4. Concept: constrain SE to the capture clock).

source flow/constraints/sch_bstore_ports.sdc
