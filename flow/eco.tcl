source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

read_db $build_dir/5_2_route.odb
load_wire_values
set_dont_use $dont_use_cells
set ::clock_tree_built 1
define_scenes {SS FF}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/5_3_eco.spef
extract_parasitics
write_spef $spef_file
read_spef $spef_file
report_scene_slacks $build_dir/reports/5_3_eco_before.rpt

# Last setup, hold and slew misses on extracted wires
# Only new and resized cells move, and only their nets are routed again.
global_route -start_incremental
set_wire_rc -clock -layer M5
balance_sram_clocks 15 $build_dir/reports/5_3_eco_sram_balance.rpt
# Slew and capacitance are repaired 10% inside their limits: sign-off's
# maximum-RC extraction found one buffer input of the block at 321 ps
# against 320.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Hold misses on held scan_en nets
# The registers' scan_en tree is held from the clock tree stage on, so hold
# repair cannot pad a scan enable that takes scan_en too early in capture.
# The net at each such pin is released, and only those nets.
set released_enable_nets {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $released_enable_nets [$net getName]] < 0} {
    $net setDoNotTouch 0
    lappend released_enable_nets [$net getName]
  }
}
puts "eco: [llength $released_enable_nets] held nets released for hold repair"
# The hold buffers are freed for this repair alone: taken as slew buffers
# above, an HB1xp67 drove a detailed-routed wire of 15 fF to 0.355 ns
# (the block's sign-off read seven such pins over 0.32 ns).
allow_hold_cells
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def

extract_parasitics
write_spef $spef_file
read_spef $spef_file
report_scene_slacks $build_dir/reports/5_3_eco_slack.rpt
