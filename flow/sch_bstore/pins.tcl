# Pin placement
source [file join $flow_dir pin_procs.tcl]

# One port's queue pins
proc queue_pins {port} {
  set entry_bits 305
  set bits {}
  for {set bit 0} {$bit < $entry_bits} {incr bit} {
    lappend bits "queue_entry\[[expr {$port * $entry_bits + $bit}]\]"
  }
  concat "queue_push\[$port\]" "queue_credit\[$port\]" $bits
}

# West and east edges: the queue pins of ports 0 to 3 and 4 to 7, port 0
# and 4 northmost, spread over the edge outside the top's routing bands.
# Wires from pins in front of a macro row cross it on M6, which the macros
# leave free, and so spare the channel's horizontal tracks.
set free_spans {}
set span_low $side_pin_margin
foreach band [lsort -real -index 0 $top_bands] {
  lappend free_spans [list $span_low [expr {[lindex $band 0] - 1.0}]]
  set span_low [expr {[lindex $band 1] + 1.0}]
}
lappend free_spans [list $span_low [expr {$block_height - $side_pin_margin}]]
set free_length [tcl::mathop::+ {*}[lmap span $free_spans { expr {[lindex $span 1] - [lindex $span 0]} }]]

foreach {edge ports} {west {0 1 2 3} east {4 5 6 7}} {
  set names [concat {*}[lmap port $ports { queue_pins $port }]]
  set step [expr {$free_length / ([llength $names] + [llength $free_spans])}]
  set first 0
  foreach span [lreverse $free_spans] {
    lassign $span low high
    set count [expr {int(floor(($high - $low) / $step))}]
    set part [lrange $names $first [expr {$first + $count - 1}]]
    put_pins $edge $part [expr {$high - $step / 2}] -$step $side_pin_layers
    incr first [llength $part]
  }
  if {$first != [llength $names]} {
    error "pins: [expr {[llength $names] - $first}] queue pins on the $edge edge found no place"
  }
}

# North edge: clock and reset, then the set interface and status, toward
# the dispatcher and the ring node
set north_pins [concat clk rst_n set_open_valid set_open_ready [bus set_open 37] \
  [bus oldest_seq 8] [bus base_seq 8] [bus occupancy 12] error_duplicate error_stale]
set north_start [expr {$store_centre - [llength $north_pins] * $top_pin_pitch / 2}]
put_pins north $north_pins $north_start $top_pin_pitch $top_pin_layers

# South edge: the task output under the task merge, then the test pins
set task_pins [concat task_valid task_ready [bus task_data 96]]
set test_pins [concat scan_en [bus scan_in 16] [bus scan_out 16]]
set south_start [expr {$store_centre - [llength $task_pins] * $top_pin_pitch / 2}]
put_pins south $task_pins $south_start $top_pin_pitch $top_pin_layers
put_pins south $test_pins [expr {$south_start - ([llength $test_pins] + 8) * $top_pin_pitch}] $top_pin_pitch $top_pin_layers

write_pin_order $build_dir/pin_order.txt
