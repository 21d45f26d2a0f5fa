# Timing scenes of the clock tree and routing stages: every mode at each corner

set shift_sdc_file [string map {_func.sdc _shift.sdc} $sdc_file]

# Views of a corner, standard cells and SRAMs
# The SRAMs have one view, which serves every corner.
proc library_files {corner} {
  set files {}
  foreach vt $::vt_tags {
    set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  if {[info exists ::block_views]} {
    lappend files $::block_views/$::block_name\_[string tolower $corner].lib
  }
  return $files
}

# Delay cells for hold repair
# The platform bars every xp cell for pin access. The four hold buffers are
# freed, since one of them replaces a chain of three to six buffers.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}

proc define_scenes {corners} {
  foreach corner $corners {
    if {$corner eq "SS"} continue
    foreach file [library_files $corner] {
      if {![string match *fakeram* $file] && ![string match *_ss.lib $file]} {
        read_liberty $file
      }
    }
  }
  set sdc_files [dict create func $::sdc_file capture $::capture_sdc_file shift $::shift_sdc_file]
  dict for {mode file} $sdc_files {
    read_sdc -mode $mode $file
    foreach corner $corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [library_files $corner]
    }
  }
}

# Worst slack of each check in each scene, and the total negative slack
proc report_scene_slacks {file} {
  set stream [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {delay label} {max setup min hold} {
      with_output_to_variable groups { report_checks -path_delay $delay -scenes $name -format slack_only }
      set slacks {}
      foreach line [split $groups "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
          lappend slacks $slack
        }
      }
      set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      puts $stream [format "%-12s %-6s %10s ps" $name $label $worst]
    }
  }
  foreach delay {max min} {
    with_output_to_variable text { report_tns -$delay -digits 1 }
    puts $stream "$delay [string trim $text]"
  }
  close $stream
}

# Clock arrival at a pin in a scene, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock_arrival: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

# SRAM clock pins against the registers' mean arrival, and the worst hold
# slack into SRAM inputs, at each corner of the functional mode
proc report_sram_clocks {file corners} {
  set stream [open $file w]
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
  foreach corner $corners {
    set scene func_[string tolower $corner]
    set mean [mean_clock_arrival clk $scene]
    set offsets {}
    foreach pin $sram_clocks {
      lappend offsets [expr {[clock_arrival $pin $scene] - $mean}]
    }
    set inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && name != clk"]
    with_output_to_variable text { report_checks -path_delay min -scenes $scene -to $inputs -format slack_only }
    set hold none
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} { set hold $slack }
    }
    puts $stream [format "%s: register mean %.1f ps, SRAM clock offset %.1f to %.1f ps, SRAM input hold slack %s ps" \
      $corner $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $hold]
  }
  close $stream
}
