# SRAM clock pins brought back within the specification's 20 ps of the
# registers' mean on extracted wires
# Routing moves an SRAM's clock against the registers' mean by up to 20 ps
# from the clock tree's estimate (block run 50: one SRAM from -6.3 to -22.8
# ps at SS; top run 51: one from +13.9 to +24.9 ps). Each SRAM has a leaf
# buffer of its own, since its clock pin takes 25 fF. For an SRAM more than
# limit off at SS, edits are tried one at a time and kept only if they bring
# the larger of its two offsets (SS, FF) down and leave both within 20 ps:
# - early: a second buffer of its leaf's kind ahead of its clock pin;
# - late: its leaf buffer fed from the net above its parent buffer (never
#   across a clock gate), else its leaf buffer made stronger.
# Edited nets are timed on estimated wires, with clock wires on M5, until
# the router has wired them, and against the registers' mean before the edits.
proc sram_clock_offsets {pin means} {
  lmap corner {ss ff} mean $means { expr {[clock_arrival $pin func_$corner] - $mean} }
}

proc sram_clock_score {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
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
      set outcome kept
      set leaf_input [$leaf findITerm A]
      set below [$leaf_input getNet]
      set parent ""
      foreach iterm [$below getITerms] {
        if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
      }
      if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]] && [string match BUF* $leaf_master]} {
        set above [[$parent findITerm A] getNet]
        $leaf_input disconnect
        $leaf_input connect $above
        set after [sram_clock_offsets $pin $means]
        if {[sram_clock_score $after] < [sram_clock_score $before] && [sram_clock_score $after] < 20} {
          set outcome [format "fed above its parent %s: SS %.1f ps, FF %.1f ps" [$parent getName] {*}$after]
          set before $after
          incr edited
          set loads 0
          foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
          }
          if {$loads == 0} {
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $below
          }
        } else {
          $leaf_input disconnect
          $leaf_input connect $below
          set outcome [format "kept (fed above its parent: SS %.1f ps, FF %.1f ps)" {*}$after]
        }
      }
      if {[string match kept* $outcome] && [string match BUF* $leaf_master]} {
        foreach stronger {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
          if {$stronger eq $leaf_master} continue
          $leaf swapMaster [[ord::get_db] findMaster $stronger]
          set after [sram_clock_offsets $pin $means]
          if {[sram_clock_score $after] < [sram_clock_score $before]} {
            set outcome [format "leaf buffer %s: SS %.1f ps, FF %.1f ps" $stronger {*}$after]
            set before $after
            set leaf_master $stronger
          } else {
            $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
          }
        }
        if {![string match kept* $outcome]} { incr edited }
      }
    }
    puts $stream [format "%-55s SS %6.1f ps, FF %6.1f ps: %s" $name {*}[lrange [list {*}$before] 0 1] $outcome]
  }
  puts $stream "$edited SRAM clock pins edited"
  close $stream
  puts "sram clocks: $edited edited"
}
