name,figure,value
sch,cell_area_um2,33808.7
sch,core_area_um2,128907
sch,die_area_um2,132073
sch,power_mw,142.815
sch,synth_cells,164485
sch,wire_length_um,2.96701e+06
