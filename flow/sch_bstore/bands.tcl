# Routing bands for the top
# The block leaves M6 free in one band across each SRAM row, where it needs
# no horizontal wires of its own, so that the top's west-east wires (the map
# events and answers of ports 0 to 3, their assignments) cross straight over it
# instead of around it (doc/floorplan.rst). Bottom and top edges in the
# block's coordinates, 40 um each, centred on the rows.
set top_bands {{26.08 66.08} {190.42 230.42}}
set top_band_layer M6
