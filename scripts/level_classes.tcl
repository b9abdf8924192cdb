# Setup paths of one level sorted by class, at one corner in func
# Run in sta with CLASS_TOP (the module), CLASS_NETLIST, CLASS_SPEF, CLASS_SDC, CLASS_LIB_DIR (the kit's
# Liberty folder), CLASS_CORNER, CLASS_OUT (the report) and CLASS_LIMIT (ps); CLASS_VIEW names the
# partition's timing view at the top. The netlist and parasitics are a sign-off run's, so their names agree.
foreach name {CLASS_TOP CLASS_NETLIST CLASS_SPEF CLASS_SDC CLASS_LIB_DIR CLASS_CORNER CLASS_OUT CLASS_LIMIT} {
    if {![info exists ::env($name)]} {
        puts "classes: FAIL $name is not given"
        exit 2
    }
}
set corner $::env(CLASS_CORNER)
set lib_dir $::env(CLASS_LIB_DIR)
foreach file [list $::env(CLASS_NETLIST) $::env(CLASS_SPEF) $::env(CLASS_SDC)] {
    if {![file readable $file]} {
        puts "classes: FAIL missing $file"
        exit 2
    }
}
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(CLASS_VIEW)]} { read_liberty $::env(CLASS_VIEW) }
read_verilog $::env(CLASS_NETLIST)
if {![link_design $::env(CLASS_TOP)]} {
    puts "classes: FAIL $::env(CLASS_TOP) did not link"
    exit 2
}
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/path_classes.tcl
report_path_classes $::env(CLASS_OUT) $::env(CLASS_LIMIT) "classes $::env(CLASS_TOP) $corner"
if {$::env(CLASS_TOP) eq "mrtf_top"} {
    report_port_shares [file rootname $::env(CLASS_OUT)]_shares.txt "shares $corner"
}
puts [format "classes: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
exit 0
