# Timing of sch flat through the boundary store, or of one level alone, one mode at one corner a session

set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x256}
if {$view ni {flat block top}} {
  error "FLAT_VIEW is $view, not flat, block or top"
}
set timed {}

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

# The block's model, for the top alone
if {$view eq "top"} {
  set block_model $::env(BLOCK_VIEWS)/sch_bstore_[string tolower $corner].lib
  read_liberty $block_model
  lappend timed model $block_model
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
  if {$view eq "top"} {
    read_lef $::env(BLOCK_VIEWS)/sch_bstore.lef
  }
}

# Netlists, the block first
set design [expr {$view eq "block" ? "sch_bstore" : "sch"}]
if {$view ne "top"} {
  read_verilog $::env(BLOCK_NETLIST)
  lappend timed netlist $::env(BLOCK_NETLIST)
}
if {$view ne "block"} {
  read_verilog $::env(TOP_NETLIST)
  lappend timed netlist $::env(TOP_NETLIST)
}
if {$layout_tool} {
  link_design -hier $design
} else {
  link_design $design
}

# Parasitics of each level
if {$view ne "block"} {
  read_spef $::env(TOP_SPEF)
  lappend timed parasitics $::env(TOP_SPEF)
}
if {$view eq "flat"} {
  read_spef -path u_store $::env(BLOCK_SPEF)
  lappend timed parasitics $::env(BLOCK_SPEF)
} elseif {$view eq "block"} {
  read_spef $::env(BLOCK_SPEF)
  lappend timed parasitics $::env(BLOCK_SPEF)
}

# The mode's constraints on the built tree
# The block's constraints source their pin budgets from flow/constraints, so
# the session runs in the repository.
set ::clock_tree_built 1
set sdc_file flow/constraints/${design}_$mode.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]
lappend timed constraints $sdc_file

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
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    set net [expr {$port eq "" ? "" : [[[sta::get_port_pin $port] term] net]}]
  } else {
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  }
  if {$net eq "NULL"} {
    set net ""
  }
  set readers {}
  if {$net ne ""} {
    set readers [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  dict incr missing [expr {$net ne "" && ![llength $readers] ? "unannotated_unread" : "unannotated_read"}]
}

# Level of a pin
# In the top alone, u_store is the block's model, and its pins belong to
# neither level.
proc level_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {$::view eq "block"} {
    return block
  }
  if {[string match u_store/* [get_full_name $pin]]} {
    return [expr {$::view eq "flat" ? "block" : "model"}]
  }
  return top
}

# Launch and capture pins of each level
# Paths start at the clock pins of the level's registers and SRAMs and end
# at any timing check inside the level, clock gate enables included.
set launch [dict create block {} top {}]
set capture [dict create block {} top {}]
foreach pin [all_registers -clock_pins] {
  dict lappend launch [level_of $pin] $pin
}
foreach macro $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    dict lappend launch [level_of $pin] $pin
  }
}
set endpoints [sta::endpoints]
foreach pin $endpoints {
  dict lappend capture [level_of $pin] $pin
}

# Worst setup and hold path from one pin set to another, each as
# {slack startpoint endpoint}
proc worst_paths {from to} {
  set worst [dict create setup none hold none]
  if {![llength $from] || ![llength $to]} {
    return $worst
  }
  foreach end [find_timing_paths -path_delay min_max -from $from -to $to -group_path_count 1] {
    set check [dict get {max setup min hold} [$end min_max]]
    set slack [get_property $end slack]
    set found [dict get $worst $check]
    if {$found eq "none" || $slack < [lindex $found 0]} {
      dict set worst $check [list $slack [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  return $worst
}

# Paths inside each level, and in the flat view those between the levels
set groups {}
foreach level [expr {$view eq "flat" ? {block top} : $view}] {
  lappend groups "within $level" [dict get $launch $level] [dict get $capture $level]
}
if {$view eq "flat"} {
  lappend groups "crossing top block" [dict get $launch top] [dict get $capture block]
  lappend groups "crossing block top" [dict get $launch block] [dict get $capture top]
}
set found {}
foreach {label from to} $groups {
  dict for {check worst_found} [worst_paths $from $to] {
    dict set found "$label $check" $worst_found
  }
}

# Session file
set stream [open $::env(FLAT_OUT) w]
puts $stream "# view $view mode $mode corner $corner time_unit [sta::unit_scale time]"
foreach {kind path} $timed {
  puts $stream "# read $kind [file normalize $path]"
}
dict for {kind number} $missing {
  puts $stream "# $kind $number"
}
dict for {label worst_found} $found {
  if {$worst_found eq "none"} {
    puts $stream "# $label none"
  } else {
    lassign $worst_found slack start end
    puts $stream "# $label $slack [get_full_name $start] [get_full_name $end]"
  }
}

# Worst setup and hold slack at every endpoint, flat only
set count 0
set worst {}
if {$view eq "flat"} {
  foreach pin $endpoints {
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
}

# Worst paths, for reading
set report [open $::env(FLAT_PATHS) w]
puts $report $annotation
dict for {group checks} $worst {
  dict for {check worst_end} $checks {
    set error [with_output_to_variable text [list report_checks -path_delay [dict get {setup max hold min} $check] \
      -to [lindex $worst_end 0] -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]]
    puts $report "# worst $check path into the $group\n$text$error"
  }
}
dict for {label worst_found} $found {
  if {$worst_found eq "none"} continue
  lassign $worst_found slack start end
  set delay [dict get {setup max hold min} [lindex $label end]]
  set error [with_output_to_variable text [list report_checks -path_delay $delay -from [$start instance] -to $end \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]]
  puts $report "# worst path $label\n$text$error"
}
close $report

puts $stream "done $count"
close $stream
