source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/2_floorplan.odb
load_wire_values

# Functional and capture constraints, each timed at the slow corner
# In capture, scan_en is timed as data at the functional period, so placement
# and repair see its tree too.
set libraries [lmap library [get_libs *] { get_name $library }]
read_sdc -mode func $sdc_file
define_scene func_ss -mode func -liberty $libraries
read_sdc -mode capture $capture_sdc_file
define_scene capture_ss -mode capture -liberty $libraries
set_dont_use $dont_use_cells

proc stage_time {label} {
  set now [clock seconds]
  puts [format "time: %s %d s" $label [expr {$now - $::stage_start}]]
  set ::stage_start $now
}
set stage_start [clock seconds]

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
stage_time global_placement

# A level's placement regions, where it has any, set from this placement
# and followed by a placement of its own
if {[file exists $flow_dir/$level/regions.tcl]} {
  source $flow_dir/$level/regions.tcl
  stage_time regions
}

source $flow_dir/scan_stitch.tcl
stage_time scan_stitch

# Electrical repair
estimate_parasitics -placement
buffer_ports
# Each data input keeps the buffer just put on it: left free, repair split
# the nets of rst_n and of an event bit so that they reach logic directly,
# which the sign-off electrical check fails (port_buffers, run 23). scan_en
# and the clocks are left out: their trees are built on the port's net.
# The buffers are held too: with only the nets held, setup repair replaced
# five of the block's port buffers by new ones up to 150 um from their pins,
# whose inputs then broke the slew limit at sign-off (run 33).
set held_ports 0
set held_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk scan_en}} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr held_ports
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      incr held_buffers
    }
  }
}
puts "place: the nets of $held_ports input ports and $held_buffers port buffers held from repair"

# Scan enable of a hardened block
# The block's own tree takes most of the capture period behind its scan_en
# pin, so the pin stays next to the port, which lies 26 um below it. Left
# free, repair hung the pin under six buffers of the registers' tree (-164 ps
# in capture). The port buffer now drives only the block's pin and one
# buffer beside it, which drives the roots of the two trees. The port
# buffer and its short net are held; the long net to the roots stays free
# for repair (holding it cost 570 ps of wire at placement).
set enable_port_buffer ""
foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set enable_port_buffer $inst
  }
}
set block_enables {}
if {$enable_port_buffer ne ""} {
  set enable_buffer_net [[$enable_port_buffer findITerm Y] getNet]
  set tree_loads {}
  foreach iterm [$enable_buffer_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_enables $iterm
    } else {
      lappend tree_loads $iterm
    }
  }
}
if {[llength $block_enables]} {
  set block [ord::get_db_block]
  set root_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] scan_en_root]
  set root_net [odb::dbNet_create $block scan_en_root_y]
  [$root_driver findITerm Y] connect $root_net
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root_driver findITerm A] connect $enable_buffer_net
  $root_driver setLocation {*}[$enable_port_buffer getLocation]
  $root_driver setPlacementStatus PLACED
  $enable_port_buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  $enable_port_buffer setDoNotTouch 1
  $enable_buffer_net setDoNotTouch 1
  puts "place: scan_en port buffer drives [llength $block_enables] block pins and the trees' driver, which takes [llength $tree_loads] tree roots"
}
repair_design -max_wire_length $max_wire_length
stage_time repair_design

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup
stage_time repair_timing

detailed_placement
file delete -force $build_dir/reports/3_place_check.rpt
check_placement -verbose -report_file_name $build_dir/reports/3_place_check.rpt
stage_time detailed_placement

# The clock tree stage takes the gates' tree off that net and holds the
# registers' tree from the port buffer down, the block pin with it.
if {[llength $block_enables]} {
  $enable_port_buffer setDoNotTouch 0
  $enable_buffer_net setDoNotTouch 0
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# Reports
estimate_parasitics -placement
proc slack_report {mode} {
  set file $::build_dir/reports/3_place_$mode.rpt
  with_output_to_variable groups { report_checks -path_delay max -scenes ${mode}_ss -format slack_only }
  set slacks {}
  foreach line [split $groups "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set stream [open $file w]
  puts $stream "worst setup slack $worst ps\n$groups"
  close $stream
  report_checks -path_delay max -scenes ${mode}_ss -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} >> $file
  puts "place $mode: worst setup slack $worst ps"
}
slack_report func
slack_report capture

# Worst and total negative slack over both modes, for the run table
with_output_to_variable worst_text { report_wns }
with_output_to_variable total_text { report_tns }
set stream [open $build_dir/reports/3_place_summary.rpt w]
puts $stream [string trim $worst_text]
puts $stream [string trim $total_text]
close $stream

set block [ord::get_db_block]
set counts [dict create total 0 SL 0 L 0 R 0]
set areas [dict create total 0.0 SL 0.0 L 0.0 R 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts total
  dict incr counts $vt
  dict set areas total [expr {[dict get $areas total] + $area}]
  dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}
set stream [open $build_dir/reports/3_place_cells.rpt w]
puts $stream [format "cells %d, area %.0f um2" [dict get $counts total] [dict get $areas total]]
foreach vt {SL L R} {
  puts $stream [format "%s: %d cells (%.1f%%), %.0f um2 (%.1f%%)" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / [dict get $counts total]}] [dict get $areas $vt] \
    [expr {100.0 * [dict get $areas $vt] / [dict get $areas total]}]]
}
close $stream
report_design_area

# Scan enable tree
set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
while {[llength $level_nets]} {
  set next_nets {}
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        incr buffers
        lappend next_nets [[$load findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level_nets $next_nets
  incr depth
}
puts "scan_en tree: $buffers buffers, $depth levels, largest fanout $widest"

