# mrtf_lane synthesis
# gatesyn tools/synth/mrtf_lane.tcl NETLIST WORK_DIR RTL_FILES..

set netlist [lindex $argv 0]
set out_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(ASAP7_LIB_DIR)
file mkdir $out_dir

set_thread_count 4

# read the SS libraries
# The first file sets the time unit (ps). Flops and clock gates come from the LVT
# sequential library alone; the SRAM's typical-only view goes last.
foreach vt {L R SL} tag {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $tag].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# A release with another SRAM names it in LANE_SRAM.
read_liberty $lib_dir/[expr {[info exists ::env(LANE_SRAM)] ? $::env(LANE_SRAM) : "fakeram_256x64"}].lib

# bar cells
# Bar every xp33 cell and every SLVT flop, as the kit update will. DFFHQx4 has Q where
# its scan twin has only QN, so it is barred too and every flop maps to DFFHQN.
set_dont_use -quiet {*xp33_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_*}

# read the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
# Keep each pipeline unit as a module, built in place with the timing of the whole lane.
# Every unit ends in registers, so the borders cost little, and cells and slack can be read per unit.
set_keep_hierarchy -in_place {lane_ingress lane_align lane_keys lane_hash lane_minmax lane_bloom lane_result lane_config}
read_rtl -top mrtf_lane {*}$rtl_files
link_design mrtf_lane

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_DIR)/mrtf_lane_func.sdc

# build
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage
report_checks -path_count 5 -format end
report_checks -path_count 1

# write
write_netlist -flat -paths $netlist
