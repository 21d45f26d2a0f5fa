# Flat timing of sch through the boundary store, one mode at one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x256}

# Views of the corner
# The cell libraries are the flow's for that corner, the first of each group;
# the SRAMs have one view, which serves every corner.
foreach vt $vt_tags {
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# The layout tools link against LEF masters, and keep the hierarchy only
# when told; the plain timer needs no LEF and keeps it.
set layout_tool [expr {[info commands read_lef] ne ""}]
if {$layout_tool} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# Both levels' routed netlists, the block first
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$layout_tool} {
  link_design -hier sch
} else {
  link_design sch
}

# Parasitics of each level
read_spef $::env(TOP_SPEF)
read_spef -path u_store $::env(BLOCK_SPEF)

# The mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/sch_$mode.sdc
set_propagated_clock [all_clocks]

# Nets left without parasitics
# A net that no pin reads, such as an SRAM's unused output bit, has no wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create unannotated_read 0 unannotated_unread 0 partially_unannotated 0]
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  if {$kind ne "unannotated"} {
    dict incr missing partially_unannotated
    continue
  }
  set driver [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  set readers {}
  if {$net ne ""} {
    set readers [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  dict incr missing [expr {$net ne "" && ![llength $readers] ? "unannotated_unread" : "unannotated_read"}]
}

# Worst setup and hold slack at every endpoint
set stream [open $::env(FLAT_OUT) w]
puts $stream "# mode $mode corner $corner time_unit [sta::unit_scale time]"
dict for {kind number} $missing {
  puts $stream "# $kind $number"
}
set count 0
set worst {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $stream "$name $setup $hold"
  incr count
  set group [expr {[string match u_store/* $name] ? "block" : "top"}]
  foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 1]} {
      dict set worst $group $check [list $pin $slack]
    }
  }
}

# The worst path of each group, for reading
set report [open $::env(FLAT_PATHS) w]
puts $report $annotation
dict for {group checks} $worst {
  dict for {check found} $checks {
    set error [with_output_to_variable text [list report_checks -path_delay [dict get {setup max hold min} $check] \
      -to [lindex $found 0] -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]]
    puts $report "# worst $check path into the $group\n$text$error"
  }
}
close $report

puts $stream "done $count"
close $stream
