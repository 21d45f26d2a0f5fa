source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/3_place.odb
load_wire_values
set_dont_use $dont_use_cells

# The tree is built on the slow corner's functional constraints.
read_sdc $sdc_file

# Tree wires on M5, whose resistance is under half the platform's average
# clock value, so the estimate matches the layers that the router gives
# clock nets.
set_wire_rc -clock -layer M5

# A cluster of 24 registers needs no more than one buffer under its gate.
set gate_cluster_size 24
set gate_cluster_span [expr {25 * [[ord::get_db_block] getDefUnits]}]
source $flow_dir/clock_gates.tcl
detailed_placement

# Clock cells
# LVT buffers keep the insertion delay short. Skew is held to 30 ps because
# the port registers must sit within 47.6 ps of the mean arrival at every
# corner, and detailed routing adds some.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 30 -max_sink_slew 60 -apply_ndr root_only
repair_clock_nets
source $flow_dir/clock_roots.tcl

# The gate copies load their enable and test enable nets.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

detailed_placement
check_placement -verbose

write_db $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def

# Clock reports at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/4_1_cts_skew.rpt
report_clock_latency > $build_dir/reports/4_1_cts_latency.rpt
