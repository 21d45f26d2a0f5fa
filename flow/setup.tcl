# Settings of the layout flow, sourced by every stage

set_thread_count 8

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(CAPTURE_SDC_FILE)]} {
  set capture_sdc_file $::env(CAPTURE_SDC_FILE)
} else {
  set capture_sdc_file [string map {_func.sdc _capture.sdc} $sdc_file]
}
file mkdir $build_dir/reports

# Views: slow corner, all three threshold flavours, the level's macros
set level $::env(LEVEL)
set vt_tags {R L SL}
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt $vt_tags {
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

# Die of the top, frozen at RTL freeze, and the block's place in it
# Both levels read these, so that the block's outline, pins and straps
# line up with the top's.
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set top_core_width 425.52
set top_core_height 302.94
set top_core_margin 2.16
set block_name sch_bstore
set block_width 196.56
set block_height 256.5
# The origin is a multiple of 1.728 um in x and 8.64 um in y, where the
# sites, rows and routing tracks of both levels coincide, so the block's pins
# lie on our tracks and the placer keeps it where we put it.
set block_origin {27.648 25.92}

# Power grid of both levels
# M9 straps of each net every 6.48 um, from the top's core edge. At 12.96 um
# the rails between stacks dropped up to 28 mV beside pairs of clock buffers;
# at half that pitch an own estimate on the same placement put the worst rail
# at 11.6 mV (runs/layout.rst, run 21).
set rail_width 0.018
set strap_width 0.7
set m8_width 1.6
set m9_pitch 6.48
set m9_offset [expr {$m9_pitch / 4}]
set m8_pitch 8.64

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Pins
set side_pin_layers {M4 M6}
set top_pin_layers {M5 M7}

# Scan
set scan_chain_count 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_R
set clock_gate_master ICGx1_ASAP7_75t_R
set sync_first_stage_pattern {*stage1*}
set scan_bin_height 4.32

# Placement
set place_density 0.55
set place_utilisation_limit 0.70
set max_wire_length 100
# Setup repair on routed wires aims this far past zero: sign-off times the
# slow corner with maximum RC, and on run 23 it found the gates' test
# enables 11 ps later than the flow's extraction did.
set setup_margin 15
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*}

# The level's floorplan, macros and their views
source [file join [file dirname [info script]] $level settings.tcl]
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# Wire values
proc load_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}
