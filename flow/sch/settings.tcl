# Top level: the frozen die, its macros and the hardened boundary store

set macro_masters {fakeram_256x128 fakeram7_128x64}
set block_views $::env(BLOCK_VIEWS)
read_lef $block_views/$block_name.lef
read_liberty $block_views/${block_name}_ss.lib

# Floorplan
# Frozen at RTL freeze from the flat netlist (25,066 um2 of cells and
# 45,538 um2 of SRAMs at 55%).
set core_width $top_core_width
set core_height $top_core_height
set core_margin $top_core_margin

set keepout_size 40.0
set keepout_centre {0.75 0.75}

# Macros
set map_master fakeram_256x128
set table_master fakeram7_128x64
set macro_halo 2.16
set macro_gap 1.08
set map_channel 18.0
set block_gap 5.0

# Pins
set side_pin_margin 6.0
set top_pin_pitch 0.576

# Global route
# Over the map field the SRAMs take M1 to M4, so M6 is the only horizontal
# layer there, and the east ports' queue wires to the block cross the field
# on it. With a quarter held back, M6 carried most of the overflow at global
# route (1,287 of 2,175 gcell edges, run 36), and one queue wire took 168 um
# of detour for 22 um of distance. M6 and M7 hold no cell pins.
set upper_layers M6-M7
set upper_layer_adjustment 0.10
