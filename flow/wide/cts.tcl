# mrtf_lane clock tree, release 1.6
source flow/wide/setup.tcl
source $::env(ROUTER_HOOKS)
open_stage 5_place
set block [ord::get_db_block]
set srams [find_srams cts]

proc report_stage {label} {
    foreach corner {slow fast} {
        puts [format "cts: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -max -digits 1
}

# Report latency and spread of the register clock pins by corner, and their worst slew,
# which is the slow corner's. The sinks come from the sign-off SDC procedures, which
# leave out macros and clock gates, as sign-off does.
proc report_clock_tree {} {
    dict for {corner pins} [::clock_arrival::sinks core_clk] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "cts: %s latency mean %.1f ps, %.1f to %.1f ps, spread %.1f ps over %d registers" $corner \
            $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    }
    set worst 0.0
    foreach pin [dict keys [dict get [::clock_arrival::sinks core_clk] slow]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "cts: register clock-pin slew at most %.1f ps" $worst]
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1
    }
    set pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256"] -filter "name == clk"]
    if {[llength $pins] != 2} {
        puts "cts: FAIL [llength $pins] SRAM clock pins, not 2"
        exit 1
    }
    foreach pin $pins {
        set line [format "cts: %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set head "(core_clk ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                puts "cts: FAIL no $corner arrival read at [get_full_name $pin]"
                exit 1
            }
            append line [format ", %s arrival %.1f ps" $corner $late]
        }
        puts $line
    }
}

# Walk up from a clock net through buffers and inverters. Returns 1 when the net is
# behind a clock gate or another cell that is not a buffer.
proc behind_gate {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return 1 }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} { return 1 }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} { return 1 }
    }
}

# take the SRAM gates off the clock
# Each SRAM is clocked through a gate of its own. The gates are taken off the clock for the tree builder,
# which would otherwise balance them with the SRAMs behind them on a macro tree, and are hung on the
# register tree once it is built, as in release 1.5.
set clock_net [$block findNet clk]
set sram_gates {}
foreach inst $srams {
    set sram_net [[$inst findITerm clk] getNet]
    set gate ""
    foreach term [$sram_net getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        puts "cts: FAIL [$inst getName] clk is not driven by a clock gate"
        exit 1
    }
    if {[llength [$sram_net getITerms]] != 2} {
        puts "cts: FAIL [$sram_net getName] drives more than [$inst getName]"
        exit 1
    }
    $sram_net setSigType CLOCK
    set term [$gate findITerm CLK]
    if {[[$term getNet] getName] ne [$clock_net getName]} {
        puts "cts: FAIL [$gate getName] CLK is on [[$term getNet] getName], not on [$clock_net getName]"
        exit 1
    }
    $term disconnect
    lappend sram_gates [list $gate [$inst findITerm clk]]
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off [$clock_net getName]"

# clear the clock port
# Placement fills the rows beside the clock port, and the tree's root then lands up to 20 um away from it,
# which made the whole tree some 20 ps later. A keep-out for the legalizer clears room for the root.
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set half [expr {round(2.5 * $dbu)}]
set keepout [odb::dbBlockage_create $block [expr {$port_x - 2 * $half}] [expr {$port_y - $half}] $port_x [expr {$port_y + $half}]]
detailed_placement
odb::dbBlockage_destroy $keepout

# build the tree
# Skew is bounded so that the builder does not spend it on timing. The slew aim is release 1.5's 45 ps,
# whose tree comes earlier than release 1.5's mean latency, so that the root's size and a delay ahead of it
# can then match that mean.
estimate_parasitics -placement
build_clock_tree BUFx12f_ASAP7_75t_L \
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 25 45

# hang the SRAM gates on the register tree
# Each gate is driven from the parent net of the leaf buffer whose registers lie nearest its SRAM's clock
# pin, and is placed beside that pin, so that the SRAM is clocked with the registers and the gate adds no
# level.
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf* [$net getName]]} continue
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
            lappend sinks [[$term getInst] getLocation]
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    if {[behind_gate $net]} continue
    lappend leaves [list [$driver getInst] $sinks]
}
puts "cts: [llength $leaves] ungated leaf nets"
foreach entry $sram_gates {
    lassign $entry gate term
    set inst [$term getInst]
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf driver sinks
        foreach sink $sinks {
            lassign $sink x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    set parent [[$best findITerm A] getNet]
    [$gate findITerm CLK] connect $parent
    # Start the gate 2 um outside the pin edge, and let detailed placement make it legal.
    set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set side [expr {[$inst getOrient] eq "MY" ? $step : -$step}]
    $gate setLocation [expr {$pin_x + $side}] $pin_y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s clk on %s, beside %s's registers %.1f um away" [$inst getName] [$gate getName] \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement

# time with the tree
# The budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_dir/mrtf_lane_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree

# match release 1.5's mean latency
# Flat timing counts the port budgets from the mean clock arrival of all registers, nearly all of them in
# the lanes, so the registers' mean latency must stay within 2 ps of release 1.5's. It is measured with the
# clock port driven as the top's trunk drives it (BUFx12f), since the constraints' weak driver makes a
# large root look slower than it is in the block. Release 1.5's tree gives 223.9 ps at SS and 132.3 ps at
# FF so at this step. A buffer between the port and the root delays every register alike.
set target {slow 223.9 fast 132.3}
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]
proc mean_latency {} {
    set means {}
    dict for {corner pins} [::clock_arrival::sinks core_clk] {
        dict set means $corner [::clock_arrival::mean $pins]
    }
    return $means
}
set port_net [$block findNet clk]
set root_term ""
foreach term [$port_net getITerms] { lappend root_term $term }
if {[llength $root_term] != 1} {
    puts "cts: FAIL the clock port drives [llength $root_term] pins, not the root alone"
    exit 1
}
set root [$root_term getInst]
set built [mean_latency]
puts [format "cts: tree latency mean %.1f ps at SS and %.1f ps at FF, release 1.5's %.1f and %.1f" \
    [dict get $built slow] [dict get $built fast] [dict get $target slow] [dict get $target fast]]
lassign [$root getLocation] root_x root_y
proc delay_root {sizes} {
    global block port_net root_term root_x root_y dbu
    $root_term disconnect
    foreach inst [$block getInsts] {
        if {[string match clkbuf_root_delay* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
        if {[string match clknet_root_delay* [$net getName]]} { odb::dbNet_destroy $net }
    }
    set from $port_net
    set index 0
    foreach size $sizes {
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_L] clkbuf_root_delay_$index]
        set net [odb::dbNet_create $block clknet_root_delay_$index]
        $net setSigType CLOCK
        [$pad findITerm A] connect $from
        [$pad findITerm Y] connect $net
        $pad setLocation [expr {$root_x - round(($index + 1) * 1.0 * $dbu)}] $root_y
        $pad setPlacementStatus PLACED
        set from $net
        incr index
    }
    $root_term connect $from
}
set best {}
set best_miss 0.0
foreach corner {slow fast} {
    set best_miss [expr {max($best_miss, abs([dict get $built $corner] - [dict get $target $corner]))}]
}
# A smaller root adds a few ps, and a buffer ahead of it about 16 ps at SS, so both are tried.
set root_master [[$root getMaster] getName]
set best_root $root_master
foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3} {
    $root swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    foreach chain {{} BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
        delay_root $chain
        estimate_parasitics -placement
        set means [mean_latency]
        set miss 0.0
        foreach corner {slow fast} {
            set miss [expr {max($miss, abs([dict get $means $corner] - [dict get $target $corner]))}]
        }
        puts [format "cts: root %s, delay %s: %+.1f ps at SS, %+.1f ps at FF" $size \
            [expr {[llength $chain] ? $chain : "none"}] \
            [expr {[dict get $means slow] - [dict get $target slow]}] [expr {[dict get $means fast] - [dict get $target fast]}]]
        if {$miss < $best_miss} {
            set best $chain
            set best_root $size
            set best_miss $miss
        }
    }
}
$root swapMaster [[ord::get_db] findMaster ${best_root}_ASAP7_75t_L]
delay_root $best
detailed_placement
estimate_parasitics -placement
set padded [mean_latency]
puts [format "cts: root %s, delay %s, latency mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" $best_root \
    [expr {[llength $best] ? $best : "none"}] \
    [dict get $padded slow] [expr {[dict get $padded slow] - [dict get $target slow]}] \
    [dict get $padded fast] [expr {[dict get $padded fast] - [dict get $target fast]}]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
report_stage padded

# repair setup and hold
# Hold keeps 8 ps at SS and FF, because flat timing at the top reads 4 to 6 ps worse.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
report_stage setup_repair
repair_timing -hold -hold_margin 8
report_stage hold_repair
repair_design

# legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage placed
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

report_utilization "clock tree"

save_stage 6_cts
