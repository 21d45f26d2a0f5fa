# Pin placement

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# One core's band, north to south
proc core_pins {core} {
  set p core${core}_
  concat ${p}rec_valid ${p}rec_ready [bus ${p}rec_data 272] \
         ${p}evt_valid ${p}evt_ready [bus ${p}evt_data 32] \
         ${p}rsp_valid [bus ${p}rsp_data 32] \
         ${p}asg_valid ${p}asg_ready [bus ${p}asg_data 128]
}

set pin_order {}
proc put_pins {edge names start step layers} {
  set die [[ord::get_db_block] getDieArea]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_ux $position] }
      north { set location [list $position $die_uy] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::pin_order [list $edge $index $layer $name]
    set position [expr {$position + $step}]
    incr index
  }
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
# The group is centred on the dispatcher, above the store.
set north_pins [concat ring_out_ready ring_out_valid [bus ring_out_data 48] \
  ring_in_valid ring_in_ready [bus ring_in_data 48] \
  ring_clk ring_rst_n clk rst_n \
  prs_desc_valid prs_desc_ready [bus prs_desc_data 128]]
set north_start [expr {$store_centre - [llength $north_pins] * $top_pin_pitch / 2}]
put_pins north $north_pins $north_start $top_pin_pitch $top_pin_layers

# South edge: test pins, then the post-filter under the task merge
set test_pins [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
set task_pins [concat pf_task_valid pf_task_ready [bus pf_task_data 96]]
set south_start [expr {$store_centre - [llength $task_pins] * $top_pin_pitch / 2}]
put_pins south $task_pins $south_start $top_pin_pitch $top_pin_layers
put_pins south $test_pins [expr {$south_start - ([llength $test_pins] + 8) * $top_pin_pitch}] $top_pin_pitch $top_pin_layers

# Every signal port must have been placed
set placed [lmap entry $pin_order { lindex $entry 3 }]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] has no place in the pin order"
  }
}

set stream [open $build_dir/pin_order.txt w]
puts $stream "# edge index layer x_um y_um port"
foreach entry $pin_order {
  lassign $entry edge index layer name
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  puts $stream [format "%s %d %s %.3f %.3f %s" $edge $index $layer \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name]
}
close $stream
