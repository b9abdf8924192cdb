# mrtf_lane, mode shift, release 1.6

# scan_clk
# The top's clock mux hands scan_clk to the partition on its clk port.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# Hold scan_en high so that the chains shift and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM by 10%, its delays and its setup and hold checks, because its Liberty is a typical view
# that serves every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# budgets from the mean clock arrival
# The functional ports keep the func budgets, with 291 ps of each output path left to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Keep the func budgets on the functional ports, so that their paths into the D pins and the SRAMs stay timed in shift.
set stream_in [get_ports {col*_valid col*_data[*] col*_null sel_valid sel_mask[*] sel_dense[*] sel_rows[*] sel_first}]
set_input_delay {*}$outside -max 544 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set stream_ready [get_ports {col*_ready sel_ready}]
set_output_delay {*}$outside -max 665 $stream_ready
set_output_delay {*}$outside -min 0 $stream_ready
set result_out [get_ports {res_valid res_pass res_offset[*]}]
set_output_delay {*}$outside -max 625 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 589 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set channel_in [get_ports {cfg_valid cfg_block cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max 400 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
