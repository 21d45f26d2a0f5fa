# Hand-off views of the routed level, one corner a session
# Each corner's Liberty is written in a session that has read only that
# corner's cells, so no arc takes another corner's delays.

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set view_sdc_file $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)
set level $::env(LEVEL)
set view_name $::env(VIEW_NAME)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set vt_tags {R L SL}
set lib_dir $platform_dir/lib/NLDM
set block_name sch_bstore
set macro_masters [dict get {sch {fakeram_256x128 fakeram7_128x64} sch_bstore fakeram7_256x256} $level]
if {$level eq "sch"} {
  set block_views $::env(BLOCK_VIEWS)
  read_lef $block_views/$block_name.lef
}
source [file join [file dirname [info script]] scenes.tcl]

read_db $build_dir/$stage.odb
foreach file [library_files $corner] {
  read_liberty $file
}

# Port timing counts from the pins, since the top gives its own drivers:
# the constraints' driving cells are skipped while they are read, else every
# input arc of the model carries the driver's delay.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $view_sdc_file
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${view_name}_[string tolower $corner] $build_dir/views/${view_name}_[string tolower $corner].lib
if {$corner eq "SS" && $view_name eq $level} {
  set lef_file $build_dir/views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # M9 holds only the supply straps, which are pins, so the whole-die
  # blockage on it is taken out: the top's straps then run on over the
  # block's straps, which lie under them.
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set count [regsub -all {\n\s*LAYER M9 ;\n\s*RECT [^;]* ;(?=\n\s*(LAYER|END))} $text "" text]
  if {$count != 1 && $level eq "sch_bstore"} {
    error "views: expected one M9 blockage in the abstract, found $count"
  }

  # The routing bands that the block leaves to the top are cut out of the
  # blockages on their layer: every blockage shape on it goes, and the die
  # outside the bands takes its place.
  if {$level eq "sch_bstore"} {
    source [file join [file dirname [info script]] sch_bstore bands.tcl]
    if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> die_width die_height]} {
      error "views: no SIZE in the abstract"
    }
    # The grid's own shapes on that layer inside the bands stay blocked,
    # grown by a spacing.
    set dbu [[ord::get_db_block] getDefUnits]
    set band_layer [[ord::get_db_tech] findLayer $top_band_layer]
    set spacing [expr {2 * [$band_layer getSpacing]}]
    set band_supply_shapes {}
    foreach net_name {VDD VSS} {
      foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
          foreach shape $shapes {
            if {[$shape getTechLayer] ne $band_layer} continue
            foreach band $top_bands {
              if {[$shape yMax] <= [lindex $band 0] * $dbu || [$shape yMin] >= [lindex $band 1] * $dbu} continue
              lappend band_supply_shapes [lmap value [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
                [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]] { expr {double($value) / $dbu} }]
              break
            }
          }
        }
      }
    }
    puts "views: [llength $band_supply_shapes] supply shapes kept blocked in the routing bands"

    set lines {}
    set layer ""
    set in_blockage 0
    set dropped 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_blockage 1
      } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
        lappend lines "    LAYER $top_band_layer ;"
        set low 0
        foreach band [lsort -real -index 0 $top_bands] {
          lappend lines [format "     RECT 0 %g %g %g ;" $low $die_width [lindex $band 0]]
          set low [lindex $band 1]
        }
        lappend lines [format "     RECT 0 %g %g %g ;" $low $die_width $die_height]
        foreach rect $band_supply_shapes {
          lappend lines [format "     RECT %g %g %g %g ;" {*}$rect]
        }
        set in_blockage 0
      } elseif {$in_blockage && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        if {$layer eq $top_band_layer} continue
      } elseif {$in_blockage && $layer eq $top_band_layer} {
        incr dropped
        continue
      }
      lappend lines $line
    }
    if {$dropped == 0} {
      error "views: no $top_band_layer blockage in the abstract"
    }
    set text [join $lines "\n"]
  }

  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
}
