source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_1_grt.odb
load_wire_values
set_dont_use $dont_use_cells
read_sdc $sdc_file

# Detailed route on the global route's guides, M2 to M7
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
