# Placement region of the map's one-cycle loop
# The map's hold registers feed each port's offer logic, which feeds the
# bank arbiters and the banks' registers in the same cycle. In run 33 the
# placer put that logic of the west ports beside their own registers in the
# west strip, so the loop crossed the boundary store twice: from
# u_map.hold_valid[0] at (253, 132) to port 0's offer gates at (154, 291)
# and back to bank 15 at (357, 222), -226.7 ps at SS. Every gate that lies
# both in the fan-out of a map register and in the fan-in of a map register
# (a map register, clock gate or SRAM ends each walk) is kept east of the
# store, where the banks are; the west port's own registers then reach it by
# a single crossing.
# The detailed placer keeps every other cell out of a region too (DPL-0036,
# 193,025 sites short, with the loop's gates alone in it). So the region
# also takes every cell that the first global placement put east of the
# store, and the cells west of it stay out; a second, incremental global
# placement then moves the loop's gates east.

proc map_loop_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# Instances reached from the given ones through gates only, forward from
# their outputs or backward from their inputs
proc map_loop_cone {starts direction} {
  set seen [dict create]
  set front $starts
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set reached [$other getInst]
          if {[dict exists $seen $reached] || [map_loop_stop $reached]} continue
          dict set seen $reached 1
          lappend next $reached
        }
      }
    }
    set front $next
  }
  return $seen
}

set block [ord::get_db_block]
set map_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_map.*} [$inst getName]] && [map_loop_stop $inst]} {
    lappend map_registers $inst
  }
}
set fan_out [map_loop_cone $map_registers forward]
set fan_in [map_loop_cone $map_registers backward]

# The west ports' input cones go with their pin registers
# Each west port forms its map word ahead of the pin register, inside the
# input budget. Where the first global placement put a pin register east of
# the block and some of the gates ahead of it west, the region split that
# cone across the block: in run 54 the last gate ahead of u_port1.evt_pin[28]
# stood in the north strip 90 um from its register, which sat in the map
# field, and the detour cost about 90 ps. So a gate in the input cone of a
# west port's pin register joins the region whenever one of the registers
# that it feeds lies east of the line, and stays out otherwise.
proc west_input_cones {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^core[0-3]_} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set seen [dict create]
    set front [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $inst 1
        if {[map_loop_stop $inst]} {
          dict set registers $inst 1
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { lappend next [$other getInst] }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

set store_box [[$block findInst u_store] getBBox]
set core_box [$block getCoreArea]
set map_region [odb::dbRegion_create $block map_loop]
$map_region setRegionType INCLUSIVE
odb::dbBox_create $map_region [expr {[$store_box xMax] + round($macro_halo * [$block getDefUnits])}] \
  [$core_box yMin] [$core_box xMax] [$core_box yMax]
set region_x [expr {[$store_box xMax] + round($macro_halo * [$block getDefUnits])}]
set loop_gates 0
set moved 0
set east_cells 0

set west_cone_side [dict create]
foreach register [west_input_cones] {
  lassign [$register getLocation] x y
  set east [expr {$x >= $region_x}]
  foreach gate [dict keys [map_loop_cone [list $register] backward]] {
    if {$east || ![dict exists $west_cone_side $gate]} {
      dict set west_cone_side $gate $east
    }
  }
}
set cone_east 0
set cone_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set loop_gate [expr {[dict exists $fan_out $inst] && [dict exists $fan_in $inst]}]
  lassign [$inst getLocation] x y
  if {!$loop_gate && [dict exists $west_cone_side $inst]} {
    if {![dict get $west_cone_side $inst]} {
      incr cone_west
      continue
    }
    incr cone_east
  } elseif {$loop_gate} {
    incr loop_gates
    if {$x < $region_x} {
      incr moved
    }
  } elseif {$x < $region_x} {
    continue
  } else {
    incr east_cells
  }
  $map_region addInst $inst
}
puts "regions: $loop_gates gates of the map loop ($moved of them west of the line) and $east_cells other cells kept east of the boundary store; of the west ports' input cones $cone_east gates go with their registers east and $cone_west stay out"
global_placement -incremental -timing_driven -routability_driven -density $place_density

# The region steers global placement only. Kept, it also barred every
# buffer that repair adds later from the east half, since new cells join no
# region: the east ports' outputs then missed by 808 ps at placement.
odb::dbRegion_destroy $map_region
