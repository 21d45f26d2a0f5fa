# Pin placement

source [file join $flow_dir pin_procs.tcl]

# One core's band, north to south
proc core_pins {core} {
  set p core${core}_
  concat ${p}rec_valid ${p}rec_ready [bus ${p}rec_data 272] \
         ${p}evt_valid ${p}evt_ready [bus ${p}evt_data 32] \
         ${p}rsp_valid [bus ${p}rsp_data 32] \
         ${p}asg_valid ${p}asg_ready [bus ${p}asg_data 128]
}

# West and east edges, one band a core, cores 0 and 4 northmost
set band [expr {($core_height - 2 * $side_pin_margin) / 4}]
set band_pins [llength [core_pins 0]]
set side_step [expr {-$band / $band_pins}]
for {set core 0} {$core < 8} {incr core} {
  set edge [expr {$core < 4 ? "west" : "east"}]
  set top [expr {$core_uy - $side_pin_margin - ($core % 4) * $band}]
  put_pins $edge [core_pins $core] [expr {$top + $side_step / 2}] $side_step $side_pin_layers
}

# North edge: the ring, the clocks and resets, then the parser
# The group is centred on the dispatcher, above the slice table.
set north_pins [concat ring_out_ready ring_out_valid [bus ring_out_data 48] \
  ring_in_valid ring_in_ready [bus ring_in_data 48] \
  ring_clk ring_rst_n clk rst_n \
  prs_desc_valid prs_desc_ready [bus prs_desc_data 128]]
set north_start [expr {$dispatcher_centre - [llength $north_pins] * $top_pin_pitch / 2}]
put_pins north $north_pins $north_start $top_pin_pitch $top_pin_layers

# South edge: test pins, then the post-filter under the store's task pins,
# and scan_en at the middle
# In capture, scan_en is timed as data to every register at the functional
# period. From the test group at x = 74 um the farthest registers, at the
# north-east corner, lay some 660 um away, and the tree's path took 574 ps
# against about 485 ps (run 51, -92.2 ps); from the middle of the edge no
# register lies more than about 520 um away. The block's scan_en pin stays
# by the test group, fed from the port's buffer.
set test_pins [concat test_mode [bus scan_in 16] [lsearch -all -inline -not -exact [bus scan_out 16] {scan_out[13]}]]
set task_pins [concat pf_task_valid pf_task_ready [bus pf_task_data 96]]
set south_start [expr {$store_centre - [llength $task_pins] * $top_pin_pitch / 2}]
put_pins south $task_pins $south_start $top_pin_pitch $top_pin_layers
put_pins south $test_pins [expr {$south_start - ([llength $test_pins] + 8) * $top_pin_pitch}] $top_pin_pitch $top_pin_layers
put_pins south [list scan_en] [expr {($core_lx + $core_ux) / 2}] $top_pin_pitch $top_pin_layers

# scan_out[13] below the ring's pins
# Chain 13 ends on the ring node's ring_clk registers, which stand by the
# ring's pins at the north edge. In shift the pin holds against the core clock's mean arrival, some
# 250 ps after the ring registers' clock at FF, while in function the path
# is bound to 652 ps at SS (the crossing's 952 ps less the pin's 300 ps).
# From the test group at x = 91 um the wire alone took about 450 ps, and the
# hold buffers on top of it missed that bound by 29.4 ps (run 54).
set ring_clock_x [expr {$north_start + [lsearch -exact $north_pins ring_clk] * $top_pin_pitch}]
put_pins south [list {scan_out[13]}] $ring_clock_x $top_pin_pitch $top_pin_layers

write_pin_order $build_dir/pin_order.txt
