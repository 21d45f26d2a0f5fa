# ring_clk's root delayed to the core clock's mean arrival
# In shift the tester drives clk and ring_clk from one edge. Chain 13 ends
# on the ring node's ring_clk flops at scan_out[13], whose hold counts from
# clk's mean arrival, while the ring's own tree is short (about 45 ps
# against 300 ps at FF). Repair then put some 250 ps of hold cells on that
# output path, which function bounds to 652 ps at SS (-29.4 ps at sign-off,
# run 54). Buffers ahead of the ring tree's root bring its registers up to
# clk's mean. Function and capture bound the crossings without clock
# latency, and the ring's ports count from the ring's own mean arrival, so
# no other check sees the delay.
if {[llength [get_clocks -quiet ring_clk]]} {
  set ring_root [get_pins clkbuf_0_ring_clk/A]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set core_mean [mean_clock_arrival clk]
  set ring_delays 0
  while {[mean_clock_arrival ring_clk] < $core_mean - 15 && $ring_delays < 40} {
    insert_buffer -load_pins $ring_root -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ring_clk_delay -net_name ring_clk_delay
    estimate_parasitics -placement
    incr ring_delays
  }
  puts [format "clock roots: %d buffers ahead of ring_clk's tree, its mean arrival %.1f ps against clk's %.1f ps" \
  $ring_delays [mean_clock_arrival ring_clk] $core_mean]
}
