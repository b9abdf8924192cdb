# mrtf_top, mode shift, release 1.5

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# Hold scan_mode high so that the clock mux passes scan_clk, and scan_en high so that the chains shift and
# every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the lanes' SRAMs by 10% where the session reads them, because their Liberty is a typical view only.
# An abstract of the lane holds no SRAM, so the derate is set only where the cell exists.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_check $sram_cells
    set_timing_derate -early 1.10 -cell_check $sram_cells
}

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Keep the func budgets on the functional ports, so that their paths into the D pins stay timed in shift.
set stream_in [get_ports {lane*_col*_valid lane*_col*_data[*] lane*_col*_null lane*_sel_valid lane*_sel_mask[*] lane*_sel_dense[*] lane*_sel_rows[*] lane*_sel_first}]
set_input_delay {*}$outside -max 374 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set stream_ready [get_ports {lane*_col*_ready lane*_sel_ready}]
set_output_delay {*}$outside -max 374 $stream_ready
set_output_delay {*}$outside -min 0 $stream_ready
set result_out [get_ports {lane*_res_valid lane*_res_pass lane*_res_offset[*]}]
set_output_delay {*}$outside -max 334 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 419 [get_ports {lane*_res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {lane*_res_ready}]
set pstat_in [get_ports {pstat_valid pstat_data[*] pstat_last}]
set_input_delay {*}$outside -max 419 $pstat_in
set_input_delay {*}$outside -min 0 $pstat_in
set_output_delay {*}$outside -max 374 [get_ports pstat_ready]
set_output_delay {*}$outside -min 0 [get_ports pstat_ready]
set_output_delay {*}$outside -max 374 [get_ports {skip_valid skip_page}]
set_output_delay {*}$outside -min 0 [get_ports {skip_valid skip_page}]
set_input_delay {*}$outside -max 419 [get_ports skip_ready]
set_input_delay {*}$outside -min 0 [get_ports skip_ready]

# reset
# rst_n is asynchronous and enters the two-stage synchronizer, so it gets a bound on its wire and no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
