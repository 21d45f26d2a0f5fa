# Power grid

# Row slivers
# Between a map macro's halo and the keep-out, and between the boundary
# store's halo and the first map column, the cut rows leave pieces under a
# micron long that hold only their end caps. The grid generator fed their
# rails with M9 strips of 40 and 86 nm, and at the keep-out a VDD and a VSS
# strip stood 74 nm apart, under the deck's M9 spacing for such widths
# (M9.S.5, sign-off DRC of run 33). Those pieces and their caps go.
set min_row_length [expr {round(2.0 * [$block getDefUnits])}]
set slivers 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $min_row_length} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]
        && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr slivers
}
puts "power grid: $slivers rows under [expr {$min_row_length / double([$block getDefUnits])}] um removed with their end caps"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, and M9 straps, nothing on M3 to M7
# The M2 rails lie on the M1 rails and are tied to them by V1 along their
# length, as in the block. With M1 rails alone the rails between two straps
# of a net (12.96 um) dropped most of the top's 1.49% on VDD and 1.27% on
# VSS at sign-off (run 54), at the port strips and in the map field.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
# A cut pitch of 0.114 keeps the V6 and V8 cuts of the stacks at the deck's spacing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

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

# Straps over the boundary store
# pdngen stops our M9 straps short of the block, whose own M9 straps are its
# supply pins on our tracks. Each pin on our tracks gets a strap of ours
# over its whole length and past both block edges onto the ends of our
# straps, so the two grids are one in metal.
set store [$block findInst u_store]
set m9 [[ord::get_db_tech] findLayer M9]
set store_box [$store getBBox]
set overlap [expr {round(1.5 * [$block getDefUnits])}]
set joined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach mpin [[[$store getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m9} continue
      set x_low [expr {[$store_box xMin] + [$box xMin]}]
      set x_high [expr {[$store_box xMin] + [$box xMax]}]
      if {[$box yMax] - [$box yMin] < [$store_box dy] / 2} continue
      # Only pins on our own straps' tracks
      set centre [expr {([$store_box xMin] + ([$box xMin] + [$box xMax]) / 2) / double([$block getDefUnits])}]
      set phase [expr {$net_name eq "VDD" ? 0 : $m9_pitch / 2}]
      set offset [expr {fmod($centre - $core_lx - $m9_offset - $phase + 100 * $m9_pitch, $m9_pitch)}]
      if {$offset > 0.002 && $offset < $m9_pitch - 0.002} continue
      odb::dbSBox_create $swire $m9 $x_low [expr {[$store_box yMin] - $overlap}] \
        $x_high [expr {[$store_box yMax] + $overlap}] STRIPE
      incr joined
    }
  }
}
puts "power grid: $joined M9 straps laid over the boundary store's supply pins"

source [file join $flow_dir pdn_pads.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
