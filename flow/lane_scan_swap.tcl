# mrtf_lane scan flop swap
source flow/lane_setup.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# swap every flop for its scan twin
# SDFH has only QN, as DFFHQN has, so D and QN keep their nets and the polarity holds.
# SE goes to scan_en, and SI stays open for the stitching after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

set leftover 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} { incr leftover }
}
puts "scan: $leftover flops or latches without a scan twin"

save_stage 2_scan_swap
