# Boundary store: its outline, macros and pins

set macro_masters {fakeram7_256x256}

# Floorplan
# The outline is what the top's die leaves between the west port strip, the
# map field, the north strip and the south crossing channel
# (doc/floorplan.rst).
set core_margin 1.08
set core_width [expr {$block_width - 2 * $core_margin}]
set core_height [expr {$block_height - 2 * $core_margin}]

# Macros
set store_master fakeram7_256x256
set macro_halo 2.16
set macro_gap 1.08
set store_channel 18.0
set store_edge_gap 3.0

source [file join [file dirname [info script]] bands.tcl]

# Pins
set side_pin_margin 4.0
set top_pin_pitch 0.576
