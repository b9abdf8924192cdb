# Top port buffers and channel registers

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/3_scan_swap.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics
bar_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lane_master [[ord::get_db] findMaster $lane_cell]

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Return the port buffer on a port's net, or nothing where the port has none.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
    if {![string match "*BUF*" [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# free sites
# Rows are kept as lists of free spans in database units, less the taps and end caps, so that the strip and
# channel cells land on legal sites without a legalizer run over the still unplaced logic.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend free_spans $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
    dict set row_orient $y [$row getOrient]
}
proc take_span {y x0 x1} {
    global free_spans
    if {![dict exists $free_spans $y]} { return }
    set spans {}
    foreach span [dict get $free_spans $y] {
        lassign $span low high
        if {$x1 <= $low || $x0 >= $high} {
            lappend spans $span
            continue
        }
        if {$x0 > $low} { lappend spans [list $low $x0] }
        if {$x1 < $high} { lappend spans [list $x1 $high] }
    }
    dict set free_spans $y $spans
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
    set box [$inst getBBox]
    take_span [$box yMin] [$box xMin] [$box xMax]
}

# Put a cell on the free site nearest to x y, in rows between low_y and high_y and columns between low_x
# and high_x (database units), and take those sites.
proc place_near {inst x y low_x high_x low_y high_y} {
    global free_spans row_orient site_width
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 1e18
    dict for {row_y spans} $free_spans {
        if {$row_y < $low_y || $row_y > $high_y} { continue }
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} { continue }
        foreach span $spans {
            lassign $span low high
            set low [expr {max($low, $low_x)}]
            set high [expr {min($high, $high_x)}]
            if {$high - $low < $width} { continue }
            set want [expr {$x - $width / 2}]
            set want [expr {min(max($want, $low), $high - $width)}]
            set want [expr {$low + (($want - $low) / $site_width) * $site_width}]
            set cost [expr {abs($want + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $want $row_y]
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best px py
    $inst setOrient [dict get $row_orient $py]
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    take_span $py $px [expr {$px + $width}]
}

# place the port buffers in the south strip
set die [$block getDieArea]
set strip_top [expr {round((6.144 - 0.54) * $dbu) - $row_height}]
set south {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $dbu} { continue }
    set inst [port_buffer $bterm]
    if {$inst eq ""} { continue }
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
foreach entry [lsort -integer -index 0 $south] {
    lassign $entry pin_x inst
    place_near $inst $pin_x 0 [$die xMin] [$die xMax] 0 $strip_top
}
puts "port buffers in the south strip: [llength $south]"

# place the channel registers
# Each lane's copy of the broadcast, its reset register and its clock gate stand in the channel east of
# the lane, each register level with the partition pin that it drives.
set register_pins {copy_valid cfg_valid copy_block cfg_block copy_addr cfg_addr copy_data cfg_data}
set channel_registers 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_box [[$block findInst u_lane$lane] getBBox]
    set low_x [$lane_box xMax]
    set high_x [expr {$low_x + round(12.0 * $dbu)}]
    set targets [list "u_clocking.lane_reset\\\[$lane\\\]*" rst_n]
    foreach {register pin} $register_pins {
        lappend targets "u_broadcast.g_lane\\\[$lane\\\].$register*" $pin
    }
    lappend targets "u_broadcast.g_lane\\\[$lane\\\].u_copy_gate*" cfg_valid
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach {pattern pin} $targets {
            if {![string match $pattern $name]} { continue }
            set port_name $pin
            if {[regexp {\[(\d+)\]\$} $name -> bit] && $pin ne "rst_n"} {
                set port_name "$pin\[$bit\]"
            }
            set mterm [$lane_master findMTerm $port_name]
            if {$mterm eq "NULL"} { continue }
            set y [expr {[$lane_box yMin] + [[$mterm getBBox] yMin]}]
            place_near $inst $low_x $y $low_x $high_x [$lane_box yMin] [$lane_box yMax]
            incr channel_registers
            break
        }
    }
}
puts "channel cells: $channel_registers"

# place the clock mux beside the clock pins
# The trunk to the partitions starts at the mux, so it stands at the west end between the clk and scan_clk
# pins, where both clocks arrive on short wires. Repair must keep its size, because it is part of every
# clock path.
set clock_y [expr {([[[$block findBTerm clk] getBBox] yMin] + [[[$block findBTerm scan_clk] getBBox] yMax]) / 2}]
foreach name {u_clocking.u_clock_mux.u_mux u_clocking.u_clock_mux.u_select_inv} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    place_near $inst [expr {round(2.0 * $dbu)}] $clock_y [$die xMin] [expr {round(20.0 * $dbu)}] \
        [expr {$clock_y - round(5.0 * $dbu)}] [expr {$clock_y + round(5.0 * $dbu)}]
    $inst setDoNotTouch 1
}
puts "clock mux at [lmap value [[$block findInst u_clocking.u_clock_mux.u_mux] getLocation] { expr {$value / double($dbu)} }]"

stage_done 4_ports
