# Crossings between clk and ring_clk, in the modes that run them apart

# clk to ring_clk
# The clocks are asynchronous. Every path between them ends in a two-flop synchroniser or in a word that the handshake holds stable, so we bound the spread between bits to one core period and drop the hold check.
set_max_delay -ignore_clock_latency 952 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_clk to clk
# Same bound as above, for the CONFIG word and the status handshake's request.
set_max_delay -ignore_clock_latency 952 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
