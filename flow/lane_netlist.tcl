# mrtf_lane netlist without scan outputs
# The scan outputs are removed so that the netlist can be compared with the RTL under
# scan_en = 0, where they carry no function. Taps and end caps have no logic and are left out.
source flow/lane_setup.tcl
set source $::env(LANE_NETLIST_FROM)
set target $::env(LANE_NETLIST_TO)

if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_physical
    read_verilog $source
    link_design $design
}
set block [ord::get_db_block]

# remove the scan outputs
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $target
puts "netlist: wrote $target"
