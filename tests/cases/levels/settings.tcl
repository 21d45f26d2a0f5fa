# Settings for the level check's cases: a 60 x 50 um die, a 20 x 24 um block at (10, 10), a 6 um keep-out
set top_core_width 58.0
set top_core_height 48.0
set top_core_margin 1.0
set block_width 20.0
set block_height 24.0
set block_origin {10.0 10.0}
set core_margin 0.5
set place_utilisation_limit 0.70
set max_routing_layer M7
set keepout_size 6.0
set keepout_centre {0.75 0.75}
