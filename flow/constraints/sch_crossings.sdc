# Crossings between clk and ring_clk, in the modes that run them apart

# clk to ring_clk
# The clocks are asynchronous. Every path between them ends in a two-flop synchroniser or in a word that the handshake holds stable, so we bound the spread between bits to one core period and drop the hold check.
set_max_delay -ignore_clock_latency 952 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_clk to clk
# Same bound as above, for the CONFIG word and the status handshake's request.
set_max_delay -ignore_clock_latency 952 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan_in at the ring_clk registers
# Chain 7 starts with its ring_clk registers, so scan_in[7] reaches a ring_clk
# register's scan input. That register captures on its own 10 ns clock, so the
# path is bound by one ring period, as scan_en is in capture, in place of the
# one core period that the crossing from clk gives. It shifts only in the shift
# mode, which times both clocks together.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*] -to [get_clocks ring_clk]
