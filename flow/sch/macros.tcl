# Macro placement and the keep-out

# Keep-out
# The process and thermal monitor sits at the cores' hotspot: no cells, and
# no wires on M1 to M4.
set keepout_x [expr {$core_lx + [lindex $keepout_centre 0] * $core_width}]
set keepout_y [expr {$core_ly + [lindex $keepout_centre 1] * $core_height}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]


source [file join $flow_dir macro_procs.tcl]

set map_banks [macros_of $map_master]
set table_halves [macros_of $table_master]
set stores [macros_of $block_name]
if {[llength $map_banks] != 16 || [llength $table_halves] != 2 || [llength $stores] != 1} {
  error "macros: expected 16 $map_master, 2 $table_master and 1 $block_name, found [llength $map_banks], [llength $table_halves] and [llength $stores]"
}

set tech_master [[ord::get_db] findMaster $map_master]
set map_w [ord::dbu_to_microns [$tech_master getWidth]]
set map_h [ord::dbu_to_microns [$tech_master getHeight]]
set tech_master [[ord::get_db] findMaster $table_master]
set table_w [ord::dbu_to_microns [$tech_master getWidth]]
set table_h [ord::dbu_to_microns [$tech_master getHeight]]

# Boundary store
# The hardened block fills the middle, from the west map field to the
# keep-out, between the north strip and the south crossing channel. Its place
# is shared with its own floorplan, which lines its M9 straps up with ours.
lassign $block_origin store_left store_bottom
set store_right [expr {$store_left + $block_width}]
set store_top [expr {$store_bottom + $block_height}]
set store_centre [expr {$store_left + $block_width / 2}]
place_macro -macro_name [lindex $stores 0] -location $block_origin -orientation R0
[[ord::get_db_block] findInst [lindex $stores 0]] setPlacementStatus FIRM
if {$store_right + $macro_halo > [lindex $keepout 0]} {
  error "macros: the boundary store reaches the keep-out"
}

# Map fields
# Every map macro has its pins on its west edge, so R0 faces them west and MY
# faces them east. Three columns of three slots on each side: the outer
# columns face the port strips, the other two face each other across a
# channel. The west inner column stands a gap off the store. The east inner
# column stands the same gap off it, under the keep-out, so its top slot
# stays empty, and the east middle column starts beyond the keep-out.
set column_height [expr {3 * $map_h + 2 * $macro_gap}]
set column_bottom [expr {$core_ly + ($core_height - $column_height) / 2}]
set slot_y [lmap slot {0 1 2} { expr {$column_bottom + $slot * ($map_h + $macro_gap)} }]

set west_inner_x [expr {$store_left - $block_gap - $map_w}]
set west_middle_x [expr {$west_inner_x - $map_channel - $map_w}]
set west_outer_x [expr {$west_middle_x - $macro_gap - $map_w}]

set east_inner_x [expr {$store_right + $block_gap}]
set east_middle_x [expr {max($east_inner_x + $map_w + $map_channel, [lindex $keepout 2] + $macro_halo)}]
set east_outer_x [expr {$east_middle_x + $map_w + $macro_gap}]
if {[lindex $slot_y 1] + $map_h + $macro_halo > [lindex $keepout 1]} {
  error "macros: the east inner column's second slot reaches the keep-out"
}

set columns [list \
  [list $west_outer_x R0 {0 1 2}] [list $west_middle_x MY {0 1 2}] [list $west_inner_x R0 {0 1}] \
  [list $east_outer_x MY {0 1 2}] [list $east_middle_x R0 {0 1 2}] [list $east_inner_x MY {0 1}]]
set index 0
foreach column $columns {
  lassign $column x orient slots
  foreach slot $slots {
    put_macro [lindex $map_banks $index] $x [lindex $slot_y $slot] $orient
    incr index
  }
}
foreach channel [list [list [expr {$west_middle_x + $map_w}] $west_inner_x] \
                      [list [expr {$east_inner_x + $map_w}] $east_middle_x]] {
  create_blockage -soft \
    -region [list [lindex $channel 0] $column_bottom [lindex $channel 1] [expr {$column_bottom + $column_height}]]
}

# Slice table
# The two halves stand one above the other in the empty top slot of the west
# inner column, pins west into the map channel, where the dispatcher sits
# beside them. The north strip above the store is then left to the wires
# that cross between the west and east halves.
set table_x $west_inner_x
set table_y [expr {[lindex $slot_y 2] + $map_h - 2 * $table_h - $macro_gap}]
put_macro [lindex $table_halves 0] $table_x $table_y R0
put_macro [lindex $table_halves 1] $table_x [expr {$table_y + $table_h + $macro_gap}] R0

puts [format "macros: store %.1f to %.1f um, west columns at %.1f %.1f %.1f, east at %.1f %.1f %.1f, port strips %.1f and %.1f um" \
  $store_left $store_right $west_outer_x $west_middle_x $west_inner_x $east_inner_x $east_middle_x $east_outer_x \
  [expr {$west_outer_x - $core_lx}] [expr {$core_ux - $east_outer_x - $map_w}]]

# Keep-out blockages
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
