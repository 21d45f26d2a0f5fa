# Hand-off views of the routed block, one corner a session
# Each corner's Liberty is written in a session that has read only that
# corner's cells, so no arc takes another corner's delays.

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeram7_128x64}
set lib_dir $platform_dir/lib/NLDM
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/6_final.odb
foreach file [library_files $corner] {
  read_liberty $file
}

# Port timing counts from the pins, since the top gives its own drivers:
# the constraints' driving cells are skipped while they are read, else every
# input arc of the model carries the driver's delay.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

file mkdir $build_dir/views
write_timing_model -library_name sch_[string tolower $corner] $build_dir/views/sch_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/sch.lef
}
