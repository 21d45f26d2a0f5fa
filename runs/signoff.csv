name,figure,value
sch,cell_area_um2,34184.4
sch,core_area_um2,128907
sch,die_area_um2,132073
sch,power_mw,147.703
sch,synth_cells,164911
sch,wire_length_um,3.01902e+06
sch_bstore,bench_boundary_banks,2
sch_bstore,bench_cores_progressing_mean,5.03
sch_bstore,bench_cores_progressing_peak,8
sch_bstore,bench_cycles,2608
sch_bstore,bench_edge_drain_cycles,240
sch_bstore,bench_pairing_rate_pct,91
sch_bstore,bench_peak_occupancy,1429
sch_bstore,bench_query_answers,377
sch_bstore,bench_query_answers_uncontended,41
sch_bstore,bench_query_latency_worst,24
sch_bstore,bench_stall_cycles_core0,30183
sch_bstore,bench_stall_cycles_core1,28985
sch_bstore,bench_stall_cycles_core2,28987
sch_bstore,bench_stall_cycles_core3,29711
sch_bstore,bench_stall_cycles_core4,31133
sch_bstore,bench_stall_cycles_core5,30185
sch_bstore,bench_stall_cycles_core6,31141
sch_bstore,bench_stall_cycles_core7,29892
sch_bstore,cell_area_um2,16774.5
sch_bstore,core_area_um2,49443.7
sch_bstore,die_area_um2,50417.6
sch_bstore,excepted_endpoints,0
sch_bstore,exceptions,2
sch_bstore,hold_slack_ns,0.010139
sch_bstore,period_ns,0.952
sch_bstore,power_mw,62.0542
sch_bstore,setup_slack_ns,0.015835
sch_bstore,synth_cells,93136
sch_bstore,timed_endpoints,160911
sch_bstore,wire_length_um,1.18834e+06
