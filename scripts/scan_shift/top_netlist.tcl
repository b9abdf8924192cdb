# Top netlist for simulation

# write the placed top without taps
read_db $::env(TOP_PLACED_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(TOP_NETLIST)
puts "netlist: wrote $::env(TOP_NETLIST)"
