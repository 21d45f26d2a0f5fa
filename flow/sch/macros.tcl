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
# The hardened block stands against the west port strip, between the north
# strip and the south crossing channel, so the records of ports 0 to 3 enter
# it straight from their pins. Its place is shared with its own floorplan,
# which lines its M9 straps up with ours.
lassign $block_origin store_left store_bottom
set store_right [expr {$store_left + $block_width}]
set store_top [expr {$store_bottom + $block_height}]
set store_centre [expr {$store_left + $block_width / 2}]
place_macro -macro_name [lindex $stores 0] -location $block_origin -orientation R0
[[ord::get_db_block] findInst [lindex $stores 0]] setPlacementStatus FIRM
if {$store_right + $macro_halo > [lindex $keepout 0]} {
  error "macros: the boundary store reaches the keep-out"
}

# Map field
# All 16 banks lie in one field east of the store, so each bank's arbiter, the
# ports' hold registers and the banks meet in one place and their one-cycle
# request and grant loop stays inside the field. Six columns of three slots,
# in three facing pairs: every map macro has its pins on its west edge, so MY
# faces them east and R0 west, across a channel that the map's logic fills.
# Regions that held each bank's logic beside its macro stretched that loop
# over the whole field (-748 ps at placement, against -112 ps without). The
# two columns under the keep-out lose their top slot, where the slice table's
# halves stand above the keep-out.
set column_height [expr {3 * $map_h + 2 * $macro_gap}]
set column_bottom [expr {$core_ly + ($core_height - $column_height) / 2}]
set slot_y [lmap slot {0 1 2} { expr {$column_bottom + $slot * ($map_h + $macro_gap)} }]

set columns {}
set x [expr {$store_right + $block_gap}]
foreach pair {0 1 2} {
  lappend columns [list $x MY]
  set x [expr {$x + $map_w + $map_channel}]
  lappend columns [list $x R0]
  set x [expr {$x + $map_w + $macro_gap}]
}
if {$x - $macro_gap > $core_ux} {
  error "macros: the map field runs past the core"
}

set index 0
set table_slots {}
foreach column $columns {
  lassign $column x orient
  foreach slot {0 1 2} {
    set y [lindex $slot_y $slot]
    set under_keepout [expr {$x < [lindex $keepout 2] + $macro_halo && $x + $map_w > [lindex $keepout 0] - $macro_halo
                             && $y < [lindex $keepout 3] + $macro_halo && $y + $map_h > [lindex $keepout 1] - $macro_halo}]
    if {$under_keepout} {
      lappend table_slots [list $x $orient]
      continue
    }
    put_macro [lindex $map_banks $index] $x $y $orient
    incr index
  }
}
if {$index != 16 || [llength $table_slots] != 2} {
  error "macros: $index map banks placed and [llength $table_slots] slots left for the slice table"
}

# Slice table
# One half above the keep-out in each of the two slots it takes, facing the
# same channels as the map macros, where the dispatcher sits.
set table_y [expr {[lindex $keepout 3] + $macro_halo}]
foreach half $table_halves slot $table_slots {
  lassign $slot x orient
  put_macro $half $x $table_y $orient
}
if {$table_y + $table_h > [lindex $slot_y 2] + $map_h} {
  error "macros: the slice table does not fit above the keep-out"
}
set dispatcher_centre [expr {([lindex $table_slots 0 0] + [lindex $table_slots 1 0] + $map_w) / 2}]

puts [format "macros: store %.1f to %.1f um, map columns at %s, port strips %.1f and %.1f um" \
  $store_left $store_right [join [lmap column $columns { format %.1f [lindex $column 0] }]] \
  [expr {$store_left - $core_lx}] [expr {$core_ux - [lindex $columns end 0] - $map_w}]]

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
