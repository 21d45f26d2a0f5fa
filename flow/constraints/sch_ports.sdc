# Port budgets, drivers and loads, the same in every mode

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# decode cores, west and east
set core_inputs [get_ports {core*_rec_valid core*_rec_data* core*_asg_ready core*_evt_valid core*_evt_data*}]
set core_outputs [get_ports {core*_rec_ready core*_asg_valid core*_asg_data* core*_evt_ready core*_rsp_valid core*_rsp_data*}]
set_input_delay {*}$core_clock -max 380 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 380 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# stream parser, north
set parser_inputs [get_ports {prs_desc_valid prs_desc_data*}]
set_input_delay {*}$core_clock -max 475 $parser_inputs
set_input_delay {*}$core_clock -min 0 $parser_inputs
set_output_delay {*}$core_clock -max 475 [get_ports prs_desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports prs_desc_ready]

# post-filter, south
set_input_delay {*}$core_clock -max 430 [get_ports pf_task_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pf_task_ready]
set pf_outputs [get_ports {pf_task_valid pf_task_data*}]
set_output_delay {*}$core_clock -max 430 $pf_outputs
set_output_delay {*}$core_clock -min 0 $pf_outputs

# register ring, north
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# test ports, south
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_clock -max 300 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 300 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
# rst_n and ring_rst_n are asynchronous. They clear the synchronisers at once and, with test_mode high, reach the synchronous resets through the bypass, so each is bounded by the period of the domain it resets in place of a clocked budget.
set_max_delay -ignore_clock_latency 952 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n resets only ring_clk registers.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% in place of slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x256}]
