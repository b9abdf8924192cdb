# mrtf_lane clock tree
source flow/lane_setup.tcl
source $::env(ROUTER_HOOKS)
open_stage 5_place
set block [ord::get_db_block]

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
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"] {
        puts [format "cts: %s arrives at %.1f ps (latest corner)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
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

# take the SRAMs off the clock
# The tree builder balances SRAMs on a macro tree of their own, which clocks them well
# before the flops and costs hold buffers at every SRAM input. They are hung on the
# register tree once it is built.
set clock_net [$block findNet clk]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    lappend sram_clocks $term
    $term disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off [$clock_net getName]"

# build the tree
# Skew is bounded so that the builder does not spend it on timing. The slew aim keeps
# the register clock pins under the 60 ps limit at TT with room at SS.
estimate_parasitics -placement
build_clock_tree BUFx12f_ASAP7_75t_L \
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 25 55

# hang the SRAMs on the register tree
# Each SRAM gets a leaf buffer of its own, a copy of the leaf buffer whose registers lie
# nearest its clock pin, driven from that leaf's parent net, so that the SRAM is clocked
# with the registers and no leaf carries the extra wire.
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
set index 0
foreach term $sram_clocks {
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
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $term connect $net
    # Start the buffer 2 um outside the pin edge, and let detailed placement make it legal.
    set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set side [expr {[$inst getOrient] in {MY R180} ? $step : -$step}]
    $buffer setLocation [expr {$pin_x + $side}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clk on clkbuf_sram_%d, beside %s's registers %.1f um away" [$inst getName] $index \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr index
}
detailed_placement

# time with the tree
# The budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_dir/mrtf_lane_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree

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
