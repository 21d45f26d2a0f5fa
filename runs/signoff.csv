name,figure,value
sch,cell_area_um2,34184.4
sch,core_area_um2,128907
sch,die_area_um2,132073
sch,power_mw,147.703
sch,synth_cells,164911
sch,wire_length_um,3.01902e+06
