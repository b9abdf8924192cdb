# Release 1.2 reference synthesis
# gatesyn tools/synth/str8_ref.tcl TOP NETLIST WORK_DIR LIKE CHOICES RTL_FILES..
# Builds a level as tools/synth/mrtf_lane.tcl or mrtf_top.tcl does and writes its choices to CHOICES. LIKE
# names the choices of an earlier build, or is -, so that the patched RTL is built like release 1.1's and
# the units that the change leaves alone come out as they were, which keeps their proofs against the
# routed netlist short.

set top [lindex $argv 0]
set netlist [lindex $argv 1]
set out_dir [lindex $argv 2]
set like [lindex $argv 3]
set choices [lindex $argv 4]
set rtl_files [lrange $argv 5 end]
set lib_dir $::env(ASAP7_LIB_DIR)
file mkdir $out_dir

set_thread_count 4

# read the SS libraries
foreach vt {L R SL} tag {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $tag].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
if {$top eq "mrtf_lane"} {
    read_liberty $lib_dir/fakeram_256x64.lib
}

# bar cells
set_dont_use -quiet {*xp33_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_*}

# read the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
if {$top eq "mrtf_lane"} {
    set_keep_hierarchy -in_place {lane_ingress lane_align lane_keys lane_hash lane_minmax lane_bloom lane_result lane_config}
    read_rtl -top mrtf_lane {*}$rtl_files
} else {
    set_keep_hierarchy -in_place {top_pstat top_config top_broadcast top_prune top_clocking}
    read_rtl -top mrtf_top -blackbox mrtf_lane {*}$rtl_files
}
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_DIR)/${top}_func.sdc

# build
if {$like eq "-"} {
    synthesize -effort medium -stages $out_dir/stages
} else {
    synthesize -effort medium -stages $out_dir/stages -like $like
}
report_results
report_cell_usage

# write
write_netlist -flat -paths $netlist
report_choices > $choices
