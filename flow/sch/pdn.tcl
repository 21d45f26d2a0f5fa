# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M9 straps, nothing on M2 to M7
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
# A cut pitch of 0.114 keeps the V6 and V8 cuts of the stacks at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114

# M8 straps only over the macros
# Over rows, an M8 strap of one net sits on the stacks of the other net's
# rails, which then stay unconnected (PDN-0179). Above a macro there are no
# rails, and the M8 straps there tie its M9 straps together.
# The M9 pitch is under the map macro's width, so every macro has a strap of
# each net above it, reached from its M4 supply pins.
define_pdn_grid -name sram -macro -cells [lsearch -all -inline -not $macro_masters $table_master] -grid_over_boundary
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

# Slice-table macros
# A table macro is 16.7 um wide, so one core strap of each net crosses it.
# In the SRAM grid its stacks reached the macro's M4 supply pins at only four
# and three of their 28 crossings, and the macro dropped 6.7% on VDD and 7.5%
# on VSS at sign-off. A grid of their own, with no straps, stacks the core
# straps onto every pin that they cross.
define_pdn_grid -name table -macro -cells [list $table_master]
add_pdn_connect -grid table -layers {M4 M9} -cut_pitch 0.114

pdngen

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

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
