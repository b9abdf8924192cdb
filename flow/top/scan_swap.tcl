# Top scan flops

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/2_pdn.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# swap the top's flops
# The scan flop has two more pins than its twin, so each flop is made anew under its own name and joined to
# the same nets. SI stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_of $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_of $master_name]] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

global_connect
stage_done 3_scan_swap
