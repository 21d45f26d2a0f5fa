# Scan chains stitched by placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock root of a net, through clock gates, buffers and inverters
set clock_roots [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan: [$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# Equal groups by alternate x and y medians, one a chain
proc cut {flops sizes axis} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set low_sizes [lrange $sizes 0 $half-1]
  set count [tcl::mathop::+ {*}$low_sizes]
  set sorted [lsort -real -index $axis $flops]
  set next [expr {1 - $axis}]
  concat [cut [lrange $sorted 0 $count-1] $low_sizes $next] \
         [cut [lrange $sorted $count end] [lrange $sizes $half end] $next]
}

# Snake over bins of rows
proc snake {flops} {
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]]
  set keyed {}
  foreach flop $flops {
    set bin [expr {int(([lindex $flop 1] - $bottom) / $::scan_bin_height)}]
    set x [lindex $flop 0]
    lappend keyed [list $bin [expr {$bin % 2 ? -$x : $x}] [lindex $flop 2]]
  }
  lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $flop 2 }
}

set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend sizes [expr {($total * ($chain + 1)) / $scan_chain_count - ($total * $chain) / $scan_chain_count}]
}

# The ring_clk flops form one segment at the tail of the chain nearest to
# them, behind a lockup latch, so the chain changes clock once.
if {[llength $ring_flops]} {
  set ring_x [expr {[tcl::mathop::+ {*}[lmap flop $ring_flops { lindex $flop 0 }]] / [llength $ring_flops]}]
  set ring_y [expr {[tcl::mathop::+ {*}[lmap flop $ring_flops { lindex $flop 1 }]] / [llength $ring_flops]}]
  set best_distance inf
  set index 0
  foreach group [cut $core_flops [lmap size $sizes { expr {$size * [llength $core_flops] / $total} }] 0] {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / [llength $group]}]
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set ring_chain $index
    }
    incr index
  }
  lset sizes $ring_chain [expr {[lindex $sizes $ring_chain] - [llength $ring_flops]}]
} else {
  set ring_chain -1
}
set groups [cut $core_flops $sizes 0]

# Stitch
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $term connect $net
  }
  return $net
}

# Tie cells and buffers left without loads
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unloaded $input
  }
}

set lockup_master_db [[ord::get_db] findMaster $lockup_master]

# The last flop that is not a synchroniser's first stage moves to the end.
proc end_off_sync {names} {
  set last [expr {[llength $names] - 1}]
  while {$last >= 0 && [string match $::sync_first_stage_pattern [lindex $names $last]]} {
    incr last -1
  }
  concat [lreplace $names $last $last] [list [lindex $names $last]]
}
set stream [open $build_dir/scan_chains.txt w]
puts $stream "# chain index, flop count, then the chain from scan_in to scan_out"
set lengths {}
# A chain enters the hardened block first, where there is one, and goes on
# from the block's scan output.
set hardened [$block findInst u_store]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [snake [lindex $groups $chain]]
  set ring_order {}
  if {$chain == $ring_chain} {
    set ring_order [snake $ring_flops]
  }

  # No chain ends on a synchroniser's first stage, and neither does the
  # segment ahead of a lockup latch, which would feed the latch
  set order [end_off_sync $order]
  if {[llength $ring_order]} {
    set ring_order [end_off_sync $ring_order]
  }

  if {$hardened ne "NULL"} {
    set head [$hardened findITerm "scan_out\[$chain\]"]
    set net [$head getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block u_store_scan_out_$chain]
      $head connect $net
    }
    set head_name "u_store/scan_out\[$chain\]"
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head_name "scan_in\[$chain\]"
  }
  set names [concat $order $ring_order]
  puts $stream "chain $chain [llength $names]"
  puts $stream "  $head_name"
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$position == [llength $order] && [llength $ring_order]} {
      set previous [$block findInst [lindex $order end]]
      set latch [odb::dbInst_create $block $lockup_master_db scan_lockup_$chain]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $stream "  [$latch getName] (lockup latch)"
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $stream "  $name"
    incr position
  }
  puts $stream "  scan_out\[$chain\]"
  lappend lengths [llength $names]

  # The scan output takes the chain's end in place of its tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL"} {
    drop_unloaded $tie_net
  }
}
close $stream
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d segments of %d to %d flops (%.1f%% apart), ring_clk segment of %d on chain %d" \
  $scan_chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
  [llength $ring_flops] $ring_chain]

# Scan enable trees
source [file join [file dirname [info script]] enable_tree.tcl]

# The buffers and inverter pairs that repair put on scan_en during placement
# are taken out first.
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend ::enable_buffers $inst
      set flip [expr {$inverted ^ [string match *INV* $master]}]
      set loads [concat $loads [enable_loads [[$inst findITerm Y] getNet] $flip]]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set loads [enable_loads $enable_net 0]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $enable_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
# The clock gates' test enables get a tree of their own. A gate takes its
# clock well ahead of its registers, so in capture its enable must come
# through far fewer levels than the registers' scan enables.
# The hardened block's scan_en pin stays on the port's net, since the tree
# inside the block takes most of its capture budget.
set enable_buffer_count 0
set gate_loads {}
set register_loads {}
set block_loads 0
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr block_loads
  } elseif {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
    lappend gate_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
build_enable_tree $register_loads scan_en BUFx4_ASAP7_75t_R {BUFx16f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
build_enable_tree $gate_loads scan_en_gate "" {BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The clock tree stage replaces the gates' tree, so placement repair must not
# share its nets with the registers' tree.
hold_enable_tree scan_en_gate
puts "scan: scan_en reaches [llength $register_loads] register, [llength $gate_loads] clock gate and $block_loads block pins through $enable_buffer_count buffers, [llength $enable_buffers] earlier buffers removed"
