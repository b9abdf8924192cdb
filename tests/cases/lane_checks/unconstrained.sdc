# Bad input for the placement checks: the result outputs lose their output delay
source constraints/mrtf_lane_flow.sdc
unset_output_delay -clock core_clk [get_ports {res_valid res_pass res_offset[*]}]
