# SRAM clock pins brought back within the specification's 20 ps of the
# registers' mean on extracted wires
# Routing moves an SRAM's clock against the registers' mean by up to 20 ps
# from the clock tree's estimate (block run 50: one SRAM from -6.3 to -22.8
# ps at SS; top run 51: one from +13.9 to +24.9 ps). Each SRAM has a leaf
# buffer of its own, since its clock pin takes 25 fF. For an SRAM more than
# limit off at SS, edits are tried one at a time and kept only if they bring
# the larger of its two offsets (SS, FF) down and leave both within 20 ps:
# an early one gets a second buffer of its leaf's kind ahead of its clock
# pin. Edited nets are timed on estimated wires, with clock wires on M5,
# until the router has wired them, and against the registers' mean before
# the edits. A late one has its clock gate copy moved a stage up the tree
# where the delays say that suffices (late_sram_clock). On run 53's top an
# earlier form of this step fed a late SRAM's leaf from the net above its
# parent buffer: that read later still on estimates (+15.9 to +34.7 ps) and
# was undone, and the top's two SRAMs past 20 ps (+36.3 and +32.9 ps at SS)
# sit right below clock gate copies.
proc sram_clock_offsets {pin means} {
  lmap corner {ss ff} mean $means { expr {[clock_arrival $pin func_$corner] - $mean} }
}

proc sram_clock_score {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

# A late SRAM whose leaf buffer hangs right below a clock gate copy: the
# copy takes its clock from the net above the buffer that drives it, when
# that buffer's delays at SS and FF say that the SRAM then lies within
# 15 ps at both. The copy's registers move with it. The edit is decided on
# those delays alone and made once, since an edit tried and undone leaves
# its nets to be routed again.
proc driver_pin {pin} {
  get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

proc late_sram_clock {block pin offsets} {
  set leaf [get_cells -of_objects [driver_pin $pin]]
  set gate_output [driver_pin [get_pins -of_objects $leaf -filter "direction == input"]]
  if {![llength $gate_output] || ![string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $gate_output]] name]]} {
    return "kept (late, its leaf not below a clock gate)"
  }
  set gate [get_cells -of_objects $gate_output]
  set gate_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set driver [get_cells -of_objects [driver_pin $gate_pin]]
  if {![llength $driver] || ![string match BUF* [get_property [get_lib_cells -of_objects $driver] name]]} {
    return "kept (late, its clock gate not below a buffer)"
  }
  set driver_input [get_pins -of_objects $driver -filter "direction == input"]
  set new {}
  foreach corner {ss ff} offset $offsets {
    lappend new [expr {$offset - ([clock_arrival $gate_pin func_$corner] - [clock_arrival $driver_input func_$corner])}]
  }
  if {[sram_clock_score $new] >= 15} {
    return [format "kept (late; its gate a stage higher: SS %.1f ps, FF %.1f ps)" {*}$new]
  }
  set gate_inst [$block findInst [get_full_name $gate]]
  set driver_inst [$block findInst [get_full_name $driver]]
  set gate_clock [$gate_inst findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [[$driver_inst findITerm A] getNet]
  return [format "gate %s a stage higher, above %s: SS %.1f ps, FF %.1f ps expected" [get_full_name $gate] [get_full_name $driver] {*}$new]
}

proc balance_sram_clocks {limit file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  set edited 0
  # The registers' mean, which no edit here moves
  set means [lmap corner {ss ff} { mean_clock_arrival clk func_$corner }]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"] {
    set name [get_full_name $pin]
    set before [sram_clock_offsets $pin $means]
    set ss [lindex $before 0]
    set outcome kept
    set leaf_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [$block findInst [get_full_name [get_cells -of_objects $leaf_pin]]]
    set leaf_master [[$leaf getMaster] getName]
    if {$ss < -$limit && [string match BUF* $leaf_master]} {
      set buffer [insert_buffer -buffer_cell $leaf_master -load_pins [list $name] -buffer_name sram_clock_delay -net_name sram_clock_delay]
      set after [sram_clock_offsets $pin $means]
      if {[sram_clock_score $after] < [sram_clock_score $before] && [sram_clock_score $after] < 20} {
        set outcome [format "a buffer %s ahead: SS %.1f ps, FF %.1f ps" $leaf_master {*}$after]
        incr edited
      } else {
        remove_buffers [get_full_name $buffer]
        set outcome [format "kept (with a buffer ahead: SS %.1f ps, FF %.1f ps)" {*}$after]
      }
    } elseif {$ss > $limit} {
      set outcome [late_sram_clock $block $pin $before]
      if {![string match kept* $outcome]} { incr edited }
    }
    puts $stream [format "%-55s SS %6.1f ps, FF %6.1f ps: %s" $name {*}[lrange [list {*}$before] 0 1] $outcome]
  }
  puts $stream "$edited SRAM clock pins edited"
  close $stream
  puts "sram clocks: $edited edited"
}
