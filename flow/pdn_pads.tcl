# M5 pads of even width
# The deck forbids an M5 shape whose width across is an even multiple of
# M5's minimum width (M5.W.3). A stack's M5 pad is 580 nm under a 0.7 um
# strap, but where a strap crosses an SRAM's west edge the grid trims the
# pad of the stack onto the SRAM's supply pin to 480 nm (two markers in the
# DRC of run 23). Such a pad is widened by one minimum width, half on each
# side, which stays inside the M6 pad above it.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_width [$m5 getWidth]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set even {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      set across [expr {[$box xMax] - [$box xMin]}]
      if {$across % (2 * $m5_width) != 0} continue
      lappend even $box
    }
    foreach box $even {
      set corners [list [expr {[$box xMin] - $m5_width / 2}] [$box yMin] [expr {[$box xMax] + $m5_width / 2}] [$box yMax]]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5 {*}$corners $type
      incr widened
    }
  }
}
puts "power grid: $widened M5 pads widened to an odd multiple of the minimum width"
