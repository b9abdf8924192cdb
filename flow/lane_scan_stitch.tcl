# mrtf_lane scan stitching
source flow/lane_setup.tcl
open_stage 3_global_place
set block [ord::get_db_block]

set chains 8
set strip [expr {10 * 0.27 * [$block getDbUnitsPerMicron]}]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# collect the scan flops
# A flop whose D comes straight from an input port samples it first (a synchronizer's
# first stage or the reset register), so no chain may end on it.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set first_stage 0
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]] > 0} { set first_stage 1 }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $first_stage]
}
set total [llength $flops]
puts "stitch: $total scan flops"

# order by location
# Split the flops into eight bands of equal count from south to north, and run each band
# west and east in turn over strips of ten rows.
set flops [lsort -integer -index 2 $flops]
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set row [expr {int($y / $strip)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend band [list $row $key {*}$flop]
    }
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 0 $band]
    set ordered [lmap item $band { lrange $item 2 end }]
    if {[lindex $ordered end 3]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    lappend chain_lists $ordered
}

# stitch the chains
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop [lindex $chain_lists $chain] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Reconnect the port buffer of scan_out from the tie cell to the chain's last QN.
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
        if {[llength [$tie getITerms]] == 1} {
            foreach term [$tie getITerms] { odb::dbInst_destroy [$term getInst] }
            odb::dbNet_destroy $tie
        }
    }
    set length [llength [lindex $chain_lists $chain]]
    puts "stitch: chain $chain has $length flops, ends on [[lindex $chain_lists $chain end 0] getName]"
}

save_stage 4_scan_stitch
