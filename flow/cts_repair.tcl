source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/4_1_cts.odb
load_wire_values
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
allow_hold_cells

# Constraints read again over the built tree, so port budgets count from the
# registers' mean clock arrival at each corner
set ::clock_tree_built 1
define_scenes {SS FF}
estimate_parasitics -placement
report_scene_slacks $build_dir/reports/4_cts_before_repair.rpt

# Setup, then hold at every corner and mode
# Hold is repaired 5 ps past zero to leave room for the router's detours.
# From here on, setup repair swaps no pins and rebuilds no logic: in run 21
# it rebuilt the enable logic of one bank's clock gate into two cones and
# split the gate's copies between them, after which the equivalence check
# of the routed netlist could pair no clock gate copy.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# Reports
estimate_parasitics -placement
report_scene_slacks $build_dir/reports/4_cts_slack.rpt
report_sram_clocks $build_dir/reports/4_cts_sram_clocks.rpt {SS FF}
report_clock_skew > $build_dir/reports/4_cts_skew.rpt
report_clock_latency > $build_dir/reports/4_cts_latency.rpt
report_design_area
