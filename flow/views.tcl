# Hand-off views of the routed level, one corner a session
# Each corner's Liberty is written in a session that has read only that
# corner's cells, so no arc takes another corner's delays.

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set level $::env(LEVEL)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set vt_tags {R L SL}
set lib_dir $platform_dir/lib/NLDM
set block_name sch_bstore
set macro_masters [dict get {sch {fakeram_256x128 fakeram7_128x64} sch_bstore fakeram7_256x256} $level]
if {$level eq "sch"} {
  set block_views $::env(BLOCK_VIEWS)
  read_lef $block_views/$block_name.lef
}
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/$stage.odb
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
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${level}_[string tolower $corner] $build_dir/views/${level}_[string tolower $corner].lib
if {$corner eq "SS"} {
  set lef_file $build_dir/views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # M9 holds only the supply straps, which are pins, so the whole-die
  # blockage on it is taken out: the top's straps then run on over the
  # block's straps, which lie under them.
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set count [regsub -all {\n\s*LAYER M9 ;\n\s*RECT [^;]* ;(?=\n\s*(LAYER|END))} $text "" text]
  if {$count != 1 && $level eq "sch_bstore"} {
    error "views: expected one M9 blockage in the abstract, found $count"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
}
