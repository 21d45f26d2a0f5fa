source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_verilog $build_dir/synth/sch.v
link_design sch
read_sdc $sdc_file
load_wire_values
set_dont_use $dont_use_cells

# Core size from the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_width eq "" || $core_height eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $target_utilisation}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
  # An even row count puts one net on both the bottom and the top rail.
  set core_width [expr {ceil($core_width / $site_width / 40) * 40 * $site_width}]
  set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Keep-out
set keepout_x [expr {$core_lx + [lindex $keepout_centre 0] * $core_width}]
set keepout_y [expr {$core_ly + [lindex $keepout_centre 1] * $core_height}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]

source $flow_dir/macros.tcl

create_blockage -region $keepout
set dbu [$block getDefUnits]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] {*}$keepout_dbu
}

# Rows cut at the keep-out
# Rows that cross the keep-out are split in two, so neither rails nor taps
# are drawn inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_dbu 1] || [$box yMin] >= [lindex $keepout_dbu 3]} continue
  if {[$box xMax] <= [lindex $keepout_dbu 0] || [$box xMin] >= [lindex $keepout_dbu 2]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {([lindex $keepout_dbu 0] - $x0) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $left_sites $step
  }
  set east_start [expr {$x0 + int(ceil(double([lindex $keepout_dbu 2] - $x0) / $step)) * $step}]
  set right_sites [expr {($x1 - $east_start) / $step}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $right_sites $step
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

source $flow_dir/scan_swap.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
