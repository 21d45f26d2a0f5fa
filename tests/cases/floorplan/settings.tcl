# Settings for the floorplan check's cases: an 80 x 100 um die with a 10 um keep-out
set utilisation_band {0.40 0.48}
set place_utilisation_limit 0.70
set keepout_size 10.0
set keepout_centre {0.75 0.75}
set map_channel 6.0
set store_channel 6.0
set table_channel 6.0
set max_routing_layer M7
set scan_chain_count 4
set sync_first_stage_pattern {*stage1*}
