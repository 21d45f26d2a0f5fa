# Macro placement

source [file join $flow_dir macro_procs.tcl]

set store_banks [macros_of $store_master]
if {[llength $store_banks] != 8} {
  error "macros: expected 8 $store_master, found [llength $store_banks]"
}
set tech_master [[ord::get_db] findMaster $store_master]
set store_w [ord::dbu_to_microns [$tech_master getWidth]]
set store_h [ord::dbu_to_microns [$tech_master getHeight]]

# Two rows of two facing pairs
# Every macro has its pins on its west edge, so R0 faces them west and MY
# faces them east. The rows sit against the north and south edges, and the
# queues, arbiters, window and task merge fill the channel between them,
# which the queue pins enter from the west and east edges. The macros are
# taken in name order, so bank 0 fills the south row and bank 1 the north.
set store_width [expr {4 * $store_w + 2 * $store_channel + $macro_gap}]
set store_left [expr {$core_lx + ($core_width - $store_width) / 2}]
set store_bottom [expr {$core_ly + $store_edge_gap}]
set store_top_row [expr {$core_uy - $store_edge_gap - $store_h}]
set row_channel [expr {$store_top_row - $store_bottom - $store_h}]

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
set store_centre [expr {$store_left + $store_width / 2}]
set channel_centre [expr {$store_bottom + $store_h + $row_channel / 2}]

puts [format "macros: store %.1f to %.1f um wide, rows at %.1f and %.1f um, channel %.1f um" \
  $store_left [expr {$store_left + $store_width}] $store_bottom $store_top_row $row_channel]
