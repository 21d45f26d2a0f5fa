# Clock gates copied for each cluster of their registers
# A gate that clocks a thousand registers sits at the root of a deep subtree,
# so it takes its clock some 350 ps ahead of them and its enable loses that
# much of the period. Each copy clocks one cluster, so the tree reaches it
# near the leaves. The copies share the gate's clock and enable, and every
# gate's test enable is then taken from a tree of the gates' own.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_master [[ord::get_db] findMaster $clock_gate_master]

# Sinks split into groups of at most the cluster size and span, each time at
# the median of the longer side. Split by count alone, a group of a widely
# spread gate could span much of the die, and the tree built four to six
# levels below such a copy, which then took its clock up to 225 ps ahead of
# the register mean and left its test enable too little time in capture.
proc split_sinks {sinks} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $::gate_cluster_size && max($span_x, $span_y) <= $::gate_cluster_span)} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend gates $inst
  }
}

set copies 0
set moved 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  # The registers are split into groups; an SRAM then joins the group whose
  # centre lies nearest its clock pin, which is on its edge. Counted at its
  # centre, an SRAM pulled its group's copy away from the registers; in a
  # group of its own, its copy clocked no register, and the equivalence
  # check pairs clock gate copies only through the registers they clock.
  set sinks {}
  set macro_sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend macro_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    } else {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {![llength $sinks]} {
    error "clock gates: [$gate getName] clocks no register"
  }
  set groups [split_sinks $sinks]
  set centres [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
  }]
  foreach macro $macro_sinks {
    set nearest 0
    set best -1
    foreach centre $centres index [lsearch -all $centres *] {
      set distance [expr {abs([lindex $centre 0] - [lindex $macro 0]) + abs([lindex $centre 1] - [lindex $macro 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $macro]]
  }
  # The gate itself keeps the first cluster and moves to its centre: left at
  # the centre of all its registers, its test enable leaf would span the
  # die and its gated clock would reach its cluster through a long wire.
  if {[llength $groups] > 1} {
    set first [lindex $groups 0]
    set x [tcl::mathop::+ {*}[lmap sink $first { lindex $sink 0 }]]
    set y [tcl::mathop::+ {*}[lmap sink $first { lindex $sink 1 }]]
    $gate setLocation [expr {$x / [llength $first]}] [expr {$y / [llength $first]}]
    $gate setPlacementStatus PLACED
    incr moved
  }
  foreach group [lrange $groups 1 end] {
    incr copies
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copies"]
    foreach pin {CLK ENA} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copies"]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock gates: [llength $gates] gates, $copies copies, $moved gates moved to their first cluster, at most $gate_cluster_size registers or macros each"

# Test enable tree over every gate
# The tree that placement built for the gates is replaced by one that also
# reaches the copies. Placement held that tree from repair, so only its own
# buffers sit on its nets and it can be taken down whole; it is released
# first, since a held net's pins cannot be disconnected.
source [file join [file dirname [info script]] enable_tree.tcl]
set released [hold_enable_tree scan_en_gate 0]
set gate_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    lappend gate_enables $iterm
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en_gate_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
set enable_buffer_count 0
build_enable_tree $gate_enables scan_en_gate "" {BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
puts "clock gates: test enables of [llength $gate_enables] gates through $enable_buffer_count buffers, $released held placement buffers replaced"

# The registers' scan_en tree is held from here on. In capture its ends have
# some 500 ps to spare, since the registers take their clock at the mean;
# left free, repair merged the gates' tree into it, and gates came to be
# reached through register-tree leaves (capture -47 ps after the tree).
set register_tree_buffers 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set load [$iterm getInst]
  if {[$load getName] eq "scan_en_gate_tree"} continue
  if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
    incr register_tree_buffers [hold_subtree $load]
  }
}
puts "clock gates: the registers' scan_en tree of $register_tree_buffers buffers held from repair"

# Every signal input must still have a driver's net after these edits.
set open_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs]} {
  error "clock gates: [llength $open_inputs] inputs left unconnected: [lrange $open_inputs 0 9]"
}
