source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/4_cts.odb
load_wire_values
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
allow_hold_cells
set ::clock_tree_built 1
define_scenes {SS FF}

# Global route on M2 to M7
# A quarter of each layer is held back for the detailed router's pin access
# and for the macro channels, where the crossbar's 272-bit links crowd.
set layer_adjustment 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
# A level may hold back less of the layers above its pins (upper_layer_adjustment
# on upper_layers in its settings).
if {[info exists upper_layer_adjustment]} {
  set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scene_slacks $build_dir/reports/5_1_grt_before_repair.rpt

# Repair on global-route wires
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

estimate_parasitics -global_routing
report_scene_slacks $build_dir/reports/5_1_grt_slack.rpt
report_sram_clocks $build_dir/reports/5_1_grt_sram_clocks.rpt {SS FF}
report_design_area
