# Pin placement helpers, shared by both levels

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_order {}
proc put_pins {edge names start step layers} {
  set die [[ord::get_db_block] getDieArea]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set position $start
  set index [llength [lsearch -all -index 0 $::pin_order $edge]]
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

# Every signal port placed, and the pin order written
proc write_pin_order {file} {
  set placed [lmap entry $::pin_order { lindex $entry 3 }]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
      error "pins: port [$bterm getName] has no place in the pin order"
    }
  }
  set stream [open $file w]
  puts $stream "# edge index layer x_um y_um port"
  foreach entry $::pin_order {
    lassign $entry edge index layer name
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    puts $stream [format "%s %d %s %.3f %.3f %s" $edge $index $layer \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name]
  }
  close $stream
}
