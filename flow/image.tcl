# Picture of a stage from its DEF, drawn by openroad
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_VIEWS)] && $::env(LEVEL) eq "sch"} {
  read_lef $::env(BLOCK_VIEWS)/sch_bstore.lef
}
read_def $build_dir/$stage.def

# The supply wires would hide the cells. Only this session's copy loses them.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1200 -display_option {{Heat Maps/Placement Density} true} $build_dir/$stage.png
