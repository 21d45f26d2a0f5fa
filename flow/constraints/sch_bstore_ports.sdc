# Boundary store pin budgets, drivers and loads, the same in every mode
# Every input comes from a register of the top, and several run through up
# to 500 ps of logic in the block
# (queue_push to the crossbar's admission registers), so the top's side gets
# 250 ps. Every output leaves a register or a three-input OR in the block,
# so the top's side, which has logic behind some of them, gets 600 ps
# (specification, Boundary store pins).

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# port queues, set interface, task output, status
set data_inputs [get_ports {rst_n queue_push* queue_entry* set_open_valid set_open[*] oldest_seq* task_ready scan_in*}]
set data_outputs [get_ports {queue_credit* set_open_ready base_seq* occupancy* task_valid task_data* error_duplicate error_stale scan_out*}]
set_input_delay {*}$core_clock -max 250 $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max 600 $data_outputs
set_output_delay {*}$core_clock -min 0 $data_outputs

# scan_en
# It comes from the top's test pin, 26 um south of ours, through the pin's
# buffer alone: the top's port budget of 300 ps and 100 ps for the buffer and
# wire. The rest of the capture period is for the tree inside the block.
set_input_delay {*}$core_clock -max 400 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% in place of slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256}]
