# Bad input for the placement checks: a constraint on a port that does not exist
source constraints/mrtf_lane_flow.sdc
set_input_delay 100 -clock core_clk [get_ports no_such_port]
