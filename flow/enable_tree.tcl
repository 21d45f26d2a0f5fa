# Buffer trees for scan_en
# The loads are cut into columns and runs of 24 along each column, and each
# run gets a buffer at its centre. Above those, buffers are split in four by
# medians in x and then in y, each driving four below it, so a net spans at
# most a quarter of its parent's area.

proc place_buffer {master name sinks} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $net
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  incr ::enable_buffer_count
  list $x $y [$buffer findITerm A] $net
}

proc enable_tree {sinks name level masters} {
  # The top levels span most of the die and get the strongest buffers.
  set master [lindex $masters [expr {$level < 3 ? 0 : 1}]]
  if {[llength $sinks] <= 6} {
    return [place_buffer $master $name $sinks]
  }
  set by_x [lsort -integer -index 0 $sinks]
  set half [expr {[llength $by_x] / 2}]
  set children {}
  foreach side [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index 1 $side]
    set quarter [expr {[llength $by_y] / 2}]
    foreach part [list [lrange $by_y 0 $quarter-1] [lrange $by_y $quarter end]] {
      lappend children [enable_tree $part ${name}_[llength $children] [expr {$level + 1}] $masters]
    }
  }
  place_buffer $master $name $children
}

# Tree from the scan_en port to the given input pins
# With a leaf master, runs of 24 along columns get a buffer each first, which
# suits dense loads such as the registers. Sparse loads such as the clock
# gates go straight into the quad split, at most six to a net.
proc build_enable_tree {iterms name leaf_master masters} {
  set block [ord::get_db_block]
  set placed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {$leaf_master eq ""} {
    set top [enable_tree $placed ${name}_tree 0 $masters]
    [lindex $top 2] connect [[$block findBTerm scan_en] getNet]
    return
  }
  set columns [expr {max(1, int(sqrt([llength $placed] / 24.0)))}]
  set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
  set by_x [lsort -integer -index 0 $placed]
  set leaves {}
  for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first 24} {
      lappend leaves [place_buffer $leaf_master ${name}_leaf_[llength $leaves] [lrange $column $first [expr {$first + 23}]]]
    }
  }
  set top [enable_tree $leaves ${name}_tree 0 $masters]
  [lindex $top 2] connect [[$block findBTerm scan_en] getNet]
}

# Timing repair leaves a tree alone once it is marked. Both trees carry
# scan_en, and placement repair, left free, hung register-tree buffers on the
# gates' tree nets, so taking that tree down at the clock tree stage left
# their inputs open. The root buffer itself stays free, so that scan_en can
# still get its port buffer: without it, repair after the clock tree rebuilt
# the gates' tree into a chain of 17 inverters that missed capture by 73 ps.
# Returns the number of buffers marked or released.
proc hold_enable_tree {prefix {hold 1}} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_tree* [$inst getName]]} {
      if {[$inst getName] ne "${prefix}_tree"} {
        $inst setDoNotTouch $hold
      }
      [[$inst findITerm Y] getNet] setDoNotTouch $hold
      incr held
    }
  }
  return $held
}

# Hold a tree from the given buffer down to the first pins that are not a
# buffer's or an inverter's, whatever its buffers are named. Returns the
# number of buffers held.
proc hold_subtree {root} {
  set held 0
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      $inst setDoNotTouch 1
      incr held
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  return $held
}
