source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/5_3_eco.odb
load_wire_values

# Decoupling cells and fillers in every gap of the rows, tied to the rails
# Each flavour needs its own fillers, since a gap takes the implant of its neighbours.
set filler_masters {}
foreach vt $vt_tags {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${kind}_ASAP7_75t_$vt
  }
}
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
set spef_file $build_dir/6_final.spef
extract_parasitics
write_spef $spef_file
read_spef $spef_file
report_scene_slacks $build_dir/reports/6_final_slack.rpt
report_sram_clocks $build_dir/reports/6_final_sram_clocks.rpt {SS FF}
report_clock_skew > $build_dir/reports/6_final_skew.rpt
report_design_area
