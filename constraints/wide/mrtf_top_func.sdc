# mrtf_top, mode func, release 1.6

# core_clk
create_clock -name core_clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# Hold scan_mode low so that the clock mux passes clk, and scan_en low so that capture runs through the D pins.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the lanes' SRAMs by 10%, because their Liberty is a typical view only. These constraints serve flat
# timing alone, where the lanes' netlists hold the cell.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# column and selection ports
set stream_in [get_ports {lane*_col*_valid lane*_col*_data[*] lane*_col*_null lane*_sel_valid lane*_sel_mask[*] lane*_sel_dense[*] lane*_sel_rows[*] lane*_sel_first}]
set_input_delay {*}$outside -max 374 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set stream_ready [get_ports {lane*_col*_ready lane*_sel_ready}]
set_output_delay {*}$outside -max 374 $stream_ready
set_output_delay {*}$outside -min 0 $stream_ready

# result ports
set result_out [get_ports {lane*_res_valid lane*_res_pass lane*_res_offset[*]}]
set_output_delay {*}$outside -max 334 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 419 [get_ports {lane*_res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {lane*_res_ready}]

# page-statistics port
set pstat_in [get_ports {pstat_valid pstat_data[*] pstat_last}]
set_input_delay {*}$outside -max 419 $pstat_in
set_input_delay {*}$outside -min 0 $pstat_in
set_output_delay {*}$outside -max 374 [get_ports pstat_ready]
set_output_delay {*}$outside -min 0 [get_ports pstat_ready]

# skip port
set_output_delay {*}$outside -max 374 [get_ports {skip_valid skip_page}]
set_output_delay {*}$outside -min 0 [get_ports {skip_valid skip_page}]
set_input_delay {*}$outside -max 419 [get_ports skip_ready]
set_input_delay {*}$outside -min 0 [get_ports skip_ready]

# reset
# rst_n is asynchronous and enters the two-stage synchronizer, so it gets a bound on its wire and no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# The chain ends carry no functional data in func, and run across the die to every lane's east edge. They
# are given a nominal 50 ps outside, so that their paths stay bounded and synchronous to core_clk.
set_input_delay {*}$outside -max 50 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
