# Macro placement

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc put_macro {name x y orient} {
  set x [snap $x $::site_width $::core_lx]
  set y [snap $y $::row_height $::core_ly]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set map_banks [macros_of $map_master]
set store_banks [macros_of $store_master]
set table_halves [macros_of $table_master]
if {[llength $map_banks] != 16 || [llength $store_banks] != 8 || [llength $table_halves] != 2} {
  error "macros: expected 16 $map_master, 8 $store_master and 2 $table_master, found [llength $map_banks], [llength $store_banks] and [llength $table_halves]"
}

set tech_master [[ord::get_db] findMaster $map_master]
set map_w [ord::dbu_to_microns [$tech_master getWidth]]
set map_h [ord::dbu_to_microns [$tech_master getHeight]]
set tech_master [[ord::get_db] findMaster $store_master]
set store_w [ord::dbu_to_microns [$tech_master getWidth]]
set store_h [ord::dbu_to_microns [$tech_master getHeight]]
set tech_master [[ord::get_db] findMaster $table_master]
set table_w [ord::dbu_to_microns [$tech_master getWidth]]
set table_h [ord::dbu_to_microns [$tech_master getHeight]]

# Every macro has its pins on its west edge, so R0 faces them west and MY
# faces them east.

# Boundary store
# Two rows of two facing pairs. The store ends west of the keep-out; the
# crossbar, queues and window sit in the channel between the rows.
set keepout_west [lindex $keepout 0]
set keepout_east [lindex $keepout 2]
set store_width [expr {4 * $store_w + 2 * $store_channel + $macro_gap}]
set store_right [expr {$keepout_west - $macro_halo}]
set store_left [expr {$store_right - $store_width}]
set row_channel [expr {$store_row_channel_share * $core_height}]
set store_bottom [expr {$core_ly + ($core_height - 2 * $store_h - $row_channel) / 2}]
set store_top_row [expr {$store_bottom + $store_h + $row_channel}]

set pair_x [list $store_left [expr {$store_left + 2 * $store_w + $store_channel + $macro_gap}]]
set index 0
foreach row_y [list $store_bottom $store_top_row] {
  foreach x $pair_x {
    put_macro [lindex $store_banks $index] $x $row_y MY
    put_macro [lindex $store_banks [expr {$index + 1}]] [expr {$x + $store_w + $store_channel}] $row_y R0
    create_blockage -soft \
      -region [list [expr {$x + $store_w}] $row_y [expr {$x + $store_w + $store_channel}] [expr {$row_y + $store_h}]]
    incr index 2
  }
}

# Map fields
# Three columns of three slots on each side. The outer columns face the port
# strips; the other two face each other across a channel. The top slot of
# the innermost column stays empty, in the east for the keep-out.
set column_height [expr {3 * $map_h + 2 * $macro_gap}]
set column_bottom [expr {$core_ly + ($core_height - $column_height) / 2}]
set slot_y [lmap slot {0 1 2} { expr {$column_bottom + $slot * ($map_h + $macro_gap)} }]

set west_leftover [expr {$store_left - $core_lx - 3 * $map_w - $macro_gap - $map_channel}]
set west_inner_x [expr {$store_left - $west_leftover / 2 - $map_w}]
set west_middle_x [expr {$west_inner_x - $map_channel - $map_w}]
set west_outer_x [expr {$west_middle_x - $macro_gap - $map_w}]

set east_inner_x [expr {[lindex $keepout_centre 0] * $core_width + $core_lx - $map_w / 2}]
set east_channel [expr {max($map_channel, $keepout_east + $macro_halo - $east_inner_x - $map_w)}]
set east_middle_x [expr {$east_inner_x + $map_w + $east_channel}]
set east_outer_x [expr {$east_middle_x + $map_w + $macro_gap}]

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
# Facing pair above the store, beside the dispatcher. It stands off the
# north edge so that the wires from the parser and ring pins pass above it.
set store_centre [expr {$store_left + $store_width / 2}]
set table_y [expr {$core_uy - $table_h - $table_north_gap}]
set table_x [expr {$store_centre - $table_channel / 2 - $table_w}]
put_macro [lindex $table_halves 0] $table_x $table_y MY
put_macro [lindex $table_halves 1] [expr {$store_centre + $table_channel / 2}] $table_y R0
create_blockage -soft \
  -region [list [expr {$table_x + $table_w}] $table_y [expr {$store_centre + $table_channel / 2}] [expr {$table_y + $table_h}]]

puts [format "macros: store %.1f to %.1f um, west columns at %.1f %.1f %.1f, east at %.1f %.1f %.1f" \
  $store_left $store_right $west_outer_x $west_middle_x $west_inner_x $east_inner_x $east_middle_x $east_outer_x]
