# Top scan chains

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/5_global_place.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 4
set first_chain [expr {8 * $lanes}]

# collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}

# order by location
# Flops are taken in columns 20 um wide, up one column and down the next, and the order is cut into four
# chains of equal length.
set column_width [expr {20 * $dbu}]
set keyed {}
foreach entry $flops {
    lassign $entry x y inst
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
}
set per_chain [expr {int(ceil([llength $ordered] / double($chain_count)))}]

# Connect a pin to a net, making the net if it is missing.
proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc qn_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output port from a chain's end through a port buffer beside the last flop. The names carry
# no brackets, which the parasitics would escape apart from the netlist.
proc connect_through_buffer {block source port flop bit} {
    global port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_${bit}_buffer"]
    set net [odb::dbNet_create $block "scan_out_${bit}_port"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $port connect $net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [expr {$first_chain + $chain}]
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    # End no chain on the reset synchronizer's first stage, whose output may be metastable.
    if {[string match "*first_stage*" [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    set source [net_of_port $block "scan_in\[$bit\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $source
        set source [qn_net $block $flop]
    }
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    $out_port disconnect
    connect_through_buffer $block $source $out_port [lindex $members end] $bit
    puts "chain $bit: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# remove dead logic
# The cells that drove the scan outputs before the stitch (a tie and its buffers) now drive nets without
# loads. Such cells are removed until none is left.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match "CORE*" [$master getType]] || [$master getType] eq "CORE_WELLTAP"} { continue }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs && !$loads} {
            puts "removed [$inst getName] ([$master getName])"
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

stage_done 6_scan_stitch
