# Timing of the synthesised netlist at SS, ideal clocks, no wires
# Environment: PLATFORM_DIR, LEVEL, NETLIST, SDC_FILE, REPORT, and BLOCK_LIB for the top

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty $::env(BLOCK_LIB)
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

set report $::env(REPORT)
report_tns > $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout} -format end >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout} >> $report
