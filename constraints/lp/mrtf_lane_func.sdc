# mrtf_lane, mode func, release 1.5

# core_clk
create_clock -name core_clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# Hold scan_en low so that capture runs through the functional D pins and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# budgets from the mean clock arrival
# Each is the top's budget plus the top's measured share of the path: 170 ps on inputs and 260 ps on outputs,
# since back-row outputs cross the front row and carry hold buffers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# column and selection ports
set stream_in [get_ports {col*_valid col*_data[*] col*_null sel_valid sel_mask[*] sel_dense[*] sel_rows[*] sel_first}]
set_input_delay {*}$outside -max 544 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set stream_ready [get_ports {col*_ready sel_ready}]
set_output_delay {*}$outside -max 634 $stream_ready
set_output_delay {*}$outside -min 0 $stream_ready

# result port
set result_out [get_ports {res_valid res_pass res_offset[*]}]
set_output_delay {*}$outside -max 594 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 589 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# broadcast bus and reset
set channel_in [get_ports {cfg_valid cfg_block cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max 400 $channel_in
set_input_delay {*}$outside -min 0 $channel_in

# scan ports
# Give the chain ends the channel budget of the cfg_ bus, whose wires they share, so that no endpoint is left open in func.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
