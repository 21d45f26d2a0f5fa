source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/5_3_eco.odb
load_wire_values

# Decoupling cells and fillers in every gap of the rows, tied to the rails
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Timing on extracted wires, every mode at both corners
set ::clock_tree_built 1
define_scenes {SS FF}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
report_scene_slacks $build_dir/reports/6_final_slack.rpt
report_sram_clocks $build_dir/reports/6_final_sram_clocks.rpt {SS FF}
report_clock_skew > $build_dir/reports/6_final_skew.rpt
report_design_area
