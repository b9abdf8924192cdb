# Setup slack at the registers behind the normalizers
# Run in sta with ENDPOINTS_TOP (the module), ENDPOINTS_NETLIST, ENDPOINTS_SPEF and ENDPOINTS_SDC from one
# sign-off run, ENDPOINTS_LIB_DIR (the kit's Liberty folder) and, at the top, ENDPOINTS_VIEW (the partition's
# SS view). It prints the worst SS setup slack of each group of changed registers and how many lie under
# 40 ps, the bound under which the plan folds the change into the normalizer.
foreach name {ENDPOINTS_TOP ENDPOINTS_NETLIST ENDPOINTS_SPEF ENDPOINTS_SDC ENDPOINTS_LIB_DIR} {
    if {![info exists ::env($name)]} {
        puts "endpoints: FAIL $name is not given"
        exit 2
    }
}
set top $::env(ENDPOINTS_TOP)
set lib_dir $::env(ENDPOINTS_LIB_DIR)
foreach file [list $::env(ENDPOINTS_NETLIST) $::env(ENDPOINTS_SPEF) $::env(ENDPOINTS_SDC)] {
    if {![file readable $file]} {
        puts "endpoints: FAIL missing $file"
        exit 2
    }
}

# read the slow corner
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(ENDPOINTS_VIEW)]} { read_liberty $::env(ENDPOINTS_VIEW) }
read_verilog $::env(ENDPOINTS_NETLIST)
if {![link_design $top]} {
    puts "endpoints: FAIL $top did not link"
    exit 2
}
read_spef $::env(ENDPOINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]

# report each group
if {$top eq "mrtf_lane"} {
    set groups {u_keys.out_words}
} else {
    set groups {u_prune.page_min u_prune.page_max u_broadcast.source_data u_pstat.low_type}
}
foreach group $groups {
    set slacks {}
    foreach cell [get_cells -quiet $group*] {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {[llength $pin]} { lappend slacks [get_property $pin slack_max] }
    }
    if {![llength $slacks]} {
        puts "endpoints: FAIL no register matches $group"
        exit 1
    }
    set below [llength [lmap slack $slacks { if {$slack >= 40.0} continue; set slack }]]
    puts [format "endpoints: %s %s setup %.1f ps worst over %d registers, %d under 40 ps" $top $group \
        [tcl::mathfunc::min {*}$slacks] [llength $slacks] $below]
}
puts [format "endpoints: %s setup WNS %.1f ps" $top [worst_slack -max]]
exit 0
