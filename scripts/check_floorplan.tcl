# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set level [setting FLOORPLAN_LEVEL lane]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
switch $level {
    lane {
        set def_file [setting FLOORPLAN_DEF $root/build/flow/mrtf_lane/5_place/5_place.def]
        # A release with other SRAMs names their master, their orientations by index, the rows they stand
        # in and the flow scripts that place them, its own first.
        set sram_master [setting FLOORPLAN_SRAM fakeram_256x64]
        set sram_orients [setting FLOORPLAN_SRAM_ORIENTS {MY R0 MY R0 R180 MX R180 MX}]
        set sram_rows [setting FLOORPLAN_SRAM_ROWS 2]
        set flow_files {}
        foreach pattern [setting FLOORPLAN_FLOW_FILES {flow/lane_*.tcl}] {
            lappend flow_files {*}[lsort [glob -nocomplain $root/$pattern]]
        }
        set layer_limit M6
    }
    top {
        set def_file [setting FLOORPLAN_DEF $root/build/flow-top/7_place.def]
        set lane_lef [setting FLOORPLAN_LANE_LEF $root/build/flow-top/views/mrtf_lane.lef]
        set flow_files [glob -nocomplain $root/flow/top/*.tcl]
        set layer_limit M7
    }
    default {
        puts "check level: FAIL unknown level '$level', not lane or top"
        puts "floorplan check: 0 passed, 1 failed"
        exit 1
    }
}
puts "floorplan check: $level level, $def_file"

set passed 0
set failed 0
set loaded 0

# Run one check. The body returns the figure for a pass, and any error is a failure.
proc check {name body} {
    global passed failed loaded
    if {$name ne "read" && !$loaded} {
        set code 1
        set message "layout not read"
    } else {
        set code [catch {uplevel #0 $body} message]
    }
    if {$code == 0 || $code == 2} {
        puts "check $name: PASS $message"
        incr passed
    } else {
        puts "check $name: FAIL [lindex [split $message \n] 0]"
        incr failed
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Read a value that a flow script sets, failing when no script sets it.
proc flow_values {pattern} {
    global flow_files
    if {![llength $flow_files]} { error "no flow scripts found" }
    set values {}
    foreach path $flow_files {
        set handle [open $path]
        set text [read $handle]
        close $handle
        foreach {match value} [regexp -all -inline -line $pattern $text] {
            lappend values $value
        }
    }
    if {![llength $values]} { error "no flow script matches '$pattern'" }
    return $values
}

# pin lists
proc lane_pin_order {prefix} {
    set names {}
    foreach column {0 1 2 3} {
        lappend names ${prefix}col${column}_valid
        for {set bit 0} {$bit < 64} {incr bit} { lappend names "${prefix}col${column}_data\[$bit\]" }
        lappend names ${prefix}col${column}_null ${prefix}col${column}_ready
    }
    lappend names ${prefix}sel_valid
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "${prefix}sel_mask\[$bit\]" }
    for {set bit 0} {$bit < 4} {incr bit} { lappend names "${prefix}sel_dense\[$bit\]" }
    for {set bit 0} {$bit < 6} {incr bit} { lappend names "${prefix}sel_rows\[$bit\]" }
    lappend names ${prefix}sel_first ${prefix}sel_ready
    lappend names ${prefix}res_valid ${prefix}res_pass
    for {set bit 0} {$bit < 16} {incr bit} { lappend names "${prefix}res_offset\[$bit\]" }
    lappend names ${prefix}res_ready
    return $names
}

proc stat_pin_order {} {
    set names {pstat_valid}
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "pstat_data\[$bit\]" }
    lappend names pstat_last pstat_ready skip_valid skip_page skip_ready
    return $names
}

# Return layer, centre and box of a port's first pin shape.
proc pin_shape {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            return [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "port $name has no pin shape"
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "unknown layer $name" }
    return [$layer getRoutingLevel]
}

# Check that ports stand at one die edge (centre within 1 um), on the given layers.
proc edge_pins {names edge layers} {
    global die
    set count 0
    foreach name $names {
        lassign [pin_shape $name] layer x y
        switch $edge {
            south { set distance [expr {$y - [$die yMin]}] }
            north { set distance [expr {[$die yMax] - $y}] }
            west { set distance [expr {$x - [$die xMin]}] }
            east { set distance [expr {[$die xMax] - $x}] }
        }
        if {abs($distance) > 1000} { error "$name is not at the $edge edge (at [um $x] [um $y])" }
        if {[llength $layers] && [lsearch -exact $layers $layer] < 0} {
            error "$name is on $layer, not [join $layers { or }]"
        }
        incr count
    }
    if {!$count} { error "no ports to check" }
    return $count
}

# Check that every signal pin shape reaches the die edge nearest to it.
proc check_pin_edges {} {
    global block die
    set count 0
    set short {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_shape [$bterm getName]] layer x y x0 y0 x1 y1
        set gaps [list \
            [expr {$y - [$die yMin]}] [expr {$y0 - [$die yMin]}] \
            [expr {[$die yMax] - $y}] [expr {[$die yMax] - $y1}] \
            [expr {$x - [$die xMin]}] [expr {$x0 - [$die xMin]}] \
            [expr {[$die xMax] - $x}] [expr {[$die xMax] - $x1}]]
        set nearest ""
        foreach {distance gap} $gaps {
            if {$nearest eq "" || abs($distance) < $nearest} {
                set nearest [expr {abs($distance)}]
                set edge_gap $gap
            }
        }
        if {$edge_gap > 0} { lappend short [list [$bterm getName] $edge_gap] }
        incr count
    }
    if {!$count} { error "no signal ports" }
    if {[llength $short]} {
        set widest [tcl::mathfunc::max {*}[lmap item $short {lindex $item 1}]]
        error "[llength $short] of $count pins stop short of the die edge, by up to [um $widest] um ([lindex $short 0 0] first)"
    }
    return "$count signal pins reach the die edge"
}

# Check the order and slots of a group of south pins, returning their centres.
# Slots are a pitch apart, and each pin stands on the M5 track nearest its slot,
# so it may lie up to half a track (24 nm) off the slot.
proc pin_run {names pitch} {
    set xs [lmap name $names {lindex [pin_shape $name] 1}]
    for {set index 1} {$index < [llength $names]} {incr index} {
        set x [lindex $xs $index]
        set last_x [lindex $xs [expr {$index - 1}]]
        if {$x <= $last_x} {
            error "[lindex $names $index] at [um $x] um is not east of [lindex $names [expr {$index - 1}]] at [um $last_x] um"
        }
    }
    set offsets [lsort -real [lmap x $xs index [lsearch -all $xs *] {expr {$x - $index * $pitch}}]]
    set base [lindex $offsets [expr {[llength $offsets] / 2}]]
    for {set index 0} {$index < [llength $names]} {incr index} {
        set slot [expr {$base + $index * $pitch}]
        if {abs([lindex $xs $index] - $slot) > 25} {
            error "[lindex $names $index] at [um [lindex $xs $index]] um is off its slot at [um $slot] um"
        }
    }
    return $xs
}

# Fail when two pins on one layer of an edge are closer than the pitch.
proc same_layer_spacing {names pitch} {
    set by_layer {}
    foreach name $names {
        lassign [pin_shape $name] layer x
        dict lappend by_layer $layer [list $x $name]
    }
    set closest ""
    dict for {layer pins} $by_layer {
        set pins [lsort -integer -index 0 $pins]
        for {set index 1} {$index < [llength $pins]} {incr index} {
            lassign [lindex $pins [expr {$index - 1}]] x0 name0
            lassign [lindex $pins $index] x1 name1
            if {$x1 - $x0 < $pitch - 1} { error "$name0 and $name1 on $layer are [um [expr {$x1 - $x0}]] um apart" }
            if {$closest eq "" || $x1 - $x0 < $closest} { set closest [expr {$x1 - $x0}] }
        }
    }
    return [list [dict keys $by_layer] $closest]
}

# cell classes
proc is_filler {master} {
    expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]}
}

proc is_tap {master} {
    expr {[regexp {^TAPCELL} [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc is_register {master} {
    regexp {^(ASYNC_)?(S?DF|DHL|DLL|ICG)} [$master getName]
}

proc is_scan_flop {master} {
    regexp {^SDF} [$master getName]
}

# Cells with one signal input and one output pass the chain on.
array set repeater {}
proc is_repeater {master} {
    global repeater
    set name [$master getName]
    if {![info exists repeater($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        set repeater($name) [expr {![$master isBlock] && ![is_register $master] && $inputs == 1 && $outputs == 1}]
    }
    return $repeater($name)
}

# scan tracing
# Follow a net through buffers and inverters, and return the scan inputs and scan
# ports it reaches: {flop INST}, {partition INST PIN} or {port NAME}.
proc scan_reach {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master]} {
                if {$pin eq "SI"} { lappend found [list flop $inst] }
            } elseif {[$master isBlock]} {
                if {[string match {scan_in\[*\]} $pin]} { lappend found [list partition $inst $pin] }
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

# Trace chain scan_in[bit] to scan_out[bit] through the scan flops, and return the flops.
proc trace_chain {bit limit} {
    global on_chain
    set net [port_net "scan_in\[$bit\]"]
    set flops {}
    while 1 {
        set found [scan_reach $net]
        set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$bit\]"}]
        if {[llength $found] == 0} { error "chain $bit breaks $where" }
        if {[llength $found] > 1} { error "chain $bit forks $where into [llength $found] scan inputs" }
        lassign [lindex $found 0] kind target
        switch $kind {
            port {
                if {$target ne "scan_out\[$bit\]"} { error "chain $bit ends on $target" }
                return $flops
            }
            partition { error "chain $bit enters partition [$target getName]" }
        }
        set name [$target getName]
        if {[info exists on_chain($name)]} { error "$name is on chain $on_chain($name) and on chain $bit" }
        set on_chain($name) $bit
        lappend flops $target
        if {[llength $flops] > $limit} { error "chain $bit runs past $limit flops" }
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { error "$name has no QN net" }
    }
}

# Spare flops (release 1.3) stay out of the chains, with every input on their island's low tie net.
# Return 1 for a tied spare flop and 0 for any other instance, and fail on an untied spare flop.
proc is_tied_spare {inst} {
    if {![regexp {^spare_([0-9]+)_dff[0-9]+$} [$inst getName] -> island]} { return 0 }
    foreach pin {CLK D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${island}_lo"} {
            error "spare flop [$inst getName] has $pin off its tie net spare_${island}_lo"
        }
    }
    return 1
}

# Count the tied spare flops and their islands.
proc check_spare_flops {} {
    global block
    set flops 0
    set islands {}
    foreach inst [$block getInsts] {
        if {![is_tied_spare $inst]} continue
        regexp {^spare_([0-9]+)_} [$inst getName] -> island
        dict set islands $island 1
        incr flops
    }
    if {!$flops} { return "no spare flops" }
    set count [dict size $islands]
    format "%d spare %s in %d %s, CLK, D, SE and SI on their tie nets" \
        $flops [expr {$flops == 1 ? "flop" : "flops"}] $count [expr {$count == 1 ? "island" : "islands"}]
}

# Trace the given chains and check that they hold every scan flop in lengths within 2%.
proc check_chains {bits ports} {
    global block on_chain
    array unset on_chain
    set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
    if {$scan_ports != $ports} { error "$scan_ports scan_in ports, not $ports" }
    set total 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_tied_spare $inst]} continue
        if {[is_scan_flop $master]} {
            incr total
        } elseif {[regexp {^(ASYNC_)?DFF|^DHL|^DLL} [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} { error "[llength $plain] flops without scan, such as [lindex $plain 0]" }
    if {!$total} { error "no scan flops" }
    set lengths {}
    foreach bit $bits {
        lappend lengths [llength [trace_chain $bit $total]]
    }
    set chained [array size on_chain]
    if {$chained != $total} { error "[expr {$total - $chained}] of $total scan flops on no chain" }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || $longest > 1.02 * $shortest} {
        error "chain lengths $shortest to $longest differ by more than 2%"
    }
    return "[llength $bits] chains of $shortest to $longest flops, $total scan flops"
}

# Scan the NETS section of the DEF for routed layers.
proc wire_layers {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    if {$start < 0} { return {} }
    set end [string first "\nEND NETS" $text $start]
    set section [string range $text $start $end]
    set layers {}
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $section] {
        dict incr layers $layer
    }
    return [dict keys $layers]
}

proc check_layers {} {
    global block layer_limit def_file
    set limit [layer_level $layer_limit]
    set ranges [flow_values {set_routing_layers\s.*-signal\s+(M\d+-M\d+)}]
    lappend ranges {*}[flow_values {set_routing_layers\s.*-clock\s+(M\d+-M\d+)}]
    foreach range $ranges {
        set top [lindex [split $range -] 1]
        if {[layer_level $top] > $limit} { error "flow routes on $range, above $layer_limit" }
    }
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set layer [lindex [pin_shape [$bterm getName]] 0]
        if {[layer_level $layer] > $limit} { error "port [$bterm getName] is on $layer, above $layer_limit" }
        dict incr pin_layers $layer
    }
    set wires [wire_layers $def_file]
    foreach layer $wires {
        if {[string match M* $layer] && [layer_level $layer] > $limit} { error "signal wires on $layer, above $layer_limit" }
    }
    set wired [expr {[llength $wires] ? "wires on [join [lsort $wires] ,]" : "no routed wires"}]
    return "flow [join [lsort -unique $ranges] ,], pins on [join [lsort [dict keys $pin_layers]] ,], $wired"
}

proc check_cells {} {
    global block
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master] || [is_tap $master]} continue
        set name [$master getName]
        if {[string match *xp33_* $name]} { error "[$inst getName] is a barred xp33 cell ($name)" }
        if {[is_register $master] && ![string match *_ASAP7_75t_L $name]} {
            error "[$inst getName] is a register of another threshold than LVT ($name)"
        }
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
        incr cells
    }
    if {!$cells} { error "no standard cells" }
    set share [expr {100.0 * $slvt / $cells}]
    if {$share > 35.0} { error [format "SLVT share %.1f%% of %d cells, above 35%%" $share $cells] }
    return [format "SLVT %.1f%% of %d cells (taps left out), registers LVT, no xp33" $share $cells]
}

# Fail when a standard cell overlaps a macro grown by its halo or a hard placement blockage.
proc check_keepouts {halo_x halo_y} {
    global block dbu
    set zones {}
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        set box [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend zones [list "blockage at [um [$box xMin]] [um [$box yMin]]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $zones]} { error "no macros or blockages" }
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "[$inst getName] at [um [$box xMin]] [um [$box yMin]] overlaps $name"
            }
        }
        incr cells
    }
    set blockages [expr {[llength $zones] - $macros}]
    return "$cells cells clear of $macros macros with a halo of [um $halo_x] x [um $halo_y] um and $blockages hard blockages"
}

# read the layout
set required_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} { lappend required_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
if {$level eq "lane"} {
    lappend required_files $platform_dir/lef/$sram_master.lef
} else {
    lappend required_files $lane_lef
}
lappend required_files $def_file
check read {
    foreach path $required_files {
        if {![file readable $path]} { error "cannot read $path" }
    }
    foreach path [lrange $required_files 0 end-1] { read_lef $path }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne "mrtf_$level"} { error "$def_file holds no mrtf_$level" }
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set loaded 1
    format "%d instances, die %s x %s um" [llength [$block getInsts]] [um [$die dx]] [um [$die dy]]
}

if {$level eq "lane"} {

    # partition outline
    check core_width {
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        if {abs([$die dx] - 113200) > 1} { error "partition is [um [$die dx]] um wide, not 113.200" }
        if {[$core dx] > [$die dx] || [$die dx] - [$core dx] >= $site_width} {
            error "rows span [um [$core dx]] um of the [um [$die dx]] um outline"
        }
        format "outline %s um, rows %s um" [um [$die dx]] [um [$core dx]]
    }

    check utilization {
        set cell_area 0.0
        set sram_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {[$master isBlock]} {
                set sram_area [expr {$sram_area + $area}]
            } elseif {![is_filler $master]} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $sram_area}]
        if {$free <= 0 || $cell_area == 0} { error "no cells or no free core area" }
        set utilization [expr {100.0 * $cell_area / $free}]
        set figure [format "%.1f%% (cells %.1f um2 over %.1f um2 of core less SRAMs)" $utilization $cell_area $free]
        lassign [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : "52.0 3.0"}] target margin
        if {abs($utilization - $target) > $margin} { error "$figure, outside $target +- $margin%" }
        set figure
    }

    # pins
    check south_pins {
        set names [lane_pin_order ""]
        if {[llength $names] != 364} { error "pin list holds [llength $names] names" }
        edge_pins $names south M5
        set xs [pin_run $names 172]
        if {[lindex $xs 0] - [$die xMin] > 172} { error "first pin at [um [lindex $xs 0]] um, not at the west end" }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $names [$bterm getName]] >= 0} continue
            lassign [pin_shape [$bterm getName]] layer x y x0 y0
            if {$y0 <= [$die yMin]} { error "[$bterm getName] is on the south edge among the lane pins" }
        }
        format "364 on M5 from %s to %s um, slots 0.172 apart" [um [lindex $xs 0]] [um [lindex $xs end]]
    }

    check east_pins {
        set names {cfg_valid cfg_block}
        for {set bit 0} {$bit < 11} {incr bit} { lappend names "cfg_addr\[$bit\]" }
        for {set bit 0} {$bit < 64} {incr bit} { lappend names "cfg_data\[$bit\]" }
        lappend names clk rst_n scan_en
        for {set bit 0} {$bit < 8} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
        set signal 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} { incr signal }
        }
        if {$signal != 364 + [llength $names]} { error "$signal signal ports, not [expr {364 + [llength $names]}]" }
        format "%d on M4 or M6" [edge_pins $names east {M4 M6}]
    }

    # SRAMs
    set srams {}
    set sram_count [llength $sram_orients]
    check sram_place {
        set srams {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            if {[$master getName] ne $sram_master} { error "macro [$inst getName] is a [$master getName], not a $sram_master" }
            if {![regexp {^u_bloom\.u_sram(\d+)\.} [$inst getName] -> index] || $index >= $sram_count} {
                error "unexpected SRAM [$inst getName]"
            }
            dict set srams $index $inst
        }
        if {[dict size $srams] != $sram_count} {
            error "[dict size $srams] of $sram_count SRAMs u_bloom.u_sram0 to [expr {$sram_count - 1}]"
        }
        set columns [expr {$sram_count / $sram_rows}]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set boxes {}
        for {set index 0} {$index < $sram_count} {incr index} {
            set inst [dict get $srams $index]
            set box [$inst getBBox]
            if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM PLACED}} { error "[$inst getName] is not placed" }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                error "[$inst getName] is not inside the core"
            }
            if {[$box xMin] <= 20000} { error "[$inst getName] at x [um [$box xMin]] um stands in the logic strip" }
            dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        # SRAM row * columns + column stands in that row and column, the rows stacked from the south.
        for {set row 0} {$row < $sram_rows} {incr row} {
            set first [expr {$row * $columns}]
            for {set column 1} {$column < $columns} {incr column} {
                set index [expr {$first + $column}]
                if {[lindex [dict get $boxes $index] 1] != [lindex [dict get $boxes $first] 1]} { error "group $row SRAMs are not in one row" }
                if {[lindex [dict get $boxes $index] 0] <= [lindex [dict get $boxes [expr {$index - 1}]] 0]} {
                    error "u_sram$index is not east of u_sram[expr {$index - 1}]"
                }
            }
        }
        for {set row 1} {$row < $sram_rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set index [expr {$row * $columns + $column}]
                if {[lindex [dict get $boxes $column] 0] != [lindex [dict get $boxes $index] 0]} {
                    error "u_sram$column and u_sram$index are not in one column"
                }
            }
            set below_top [lindex [dict get $boxes [expr {($row - 1) * $columns}]] 3]
            set bottom [lindex [dict get $boxes [expr {$row * $columns}]] 1]
            if {$bottom < $below_top} { error "group $row does not stand above group [expr {$row - 1}]" }
            if {$bottom - $below_top > 2 * $row_height} { error "groups are [um [expr {$bottom - $below_top}]] um apart" }
        }
        set top [lindex [dict get $boxes [expr {$sram_count - 1}]] 3]
        if {[$core yMax] - $top > 2 * $row_height} { error "SRAM block ends [um [expr {[$core yMax] - $top}]] um below the core top" }
        set east [tcl::mathfunc::max {*}[lmap {index box} $boxes {lindex $box 2}]]
        set west [tcl::mathfunc::min {*}[lmap {index box} $boxes {lindex $box 0}]]
        if {[$core xMax] - $east > 2 * $row_height} { error "SRAM block ends [um [expr {[$core xMax] - $east}]] um west of the core edge" }
        if {$sram_rows == 1} {
            format "%d SRAMs from x %s in one row at y %s to %s of %s um" $sram_count [um $west] \
                [um [lindex [dict get $boxes 0] 1]] [um $top] [um [$core yMax]]
        } else {
            set figure [format "%d SRAMs from x %s" $sram_count [um $west]]
            for {set row 0} {$row < $sram_rows} {incr row} {
                append figure [format ", group %d at y %s" $row [um [lindex [dict get $boxes [expr {$row * $columns}]] 1]]]
            }
            append figure [format " to %s of %s um" [um $top] [um [$core yMax]]]
        }
    }

    # The orientations are the release's. In release 1.0's floorplan columns 0 and 2 are mirrored to face
    # columns 1 and 3 across the compare channels, and group 1 is flipped so that both groups' address and
    # control pins meet at the row boundary.
    check sram_orient {
        if {[dict size $srams] != $sram_count} { error "SRAMs not found" }
        set rows {}
        for {set row 0} {$row < $sram_rows} {incr row} {
            set columns [expr {$sram_count / $sram_rows}]
            lappend rows [lrange $sram_orients [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
        }
        for {set index 0} {$index < $sram_count} {incr index} {
            set inst [dict get $srams $index]
            set orient [lindex $sram_orients $index]
            if {[$inst getOrient] ne $orient} { error "[$inst getName] is [$inst getOrient], not $orient" }
        }
        return [join $rows " over "]
    }

    check keepout {
        set halo [lindex [flow_values {^\s*set halo\s+([0-9.]+)}] 0]
        check_keepouts [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
    }

    # scan
    check scan_chains {
        check_chains {0 1 2 3 4 5 6 7} 8
    }

    check spare_flops check_spare_flops
    check pin_edges check_pin_edges
    check layers check_layers
    check cells check_cells

} else {

    # lanes and outline
    check die_aspect {
        set aspect [expr {double([$die dx]) / [$die dy]}]
        set figure [format "%s x %s um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
        if {abs($aspect - 2.2) > 0.02} { error "$figure, not 2.2 +- 0.02 with the long side south" }
        set figure
    }

    set lanes 0
    check lane_rows {
        set lanes [lindex [flow_values {^\s*set lanes\s+(\d+)}] 0]
        set partitions {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "mrtf_lane"} { lappend partitions [$inst getName] }
        }
        if {[llength $partitions] != $lanes} { error "[llength $partitions] partitions for $lanes lanes" }
        set boxes {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set inst [$block findInst u_lane$lane]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mrtf_lane"} { error "no partition u_lane$lane" }
            if {[$inst getOrient] ne "R0"} { error "u_lane$lane is [$inst getOrient], which turns its pin order" }
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set front_y [lindex $boxes 0 1]
        set back_y [lindex $boxes 1 1]
        set height [expr {[lindex $boxes 0 3] - $front_y}]
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set y [expr {$lane % 2 ? $back_y : $front_y}]
            if {[lindex $boxes $lane 1] != $y} { error "u_lane$lane is not in the [expr {$lane % 2 ? "back" : "front"}] row" }
        }
        if {$back_y < $front_y + $height} { error "back row at [um $back_y] overlaps the front row" }
        set span [expr {[lindex $boxes 1 0] - [lindex $boxes 0 0]}]
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set x [lindex $boxes $lane 0]
            if {$lane >= 2 && $x - [lindex $boxes [expr {$lane - 2}] 0] != 2 * $span} {
                error "u_lane$lane is not one column east of u_lane[expr {$lane - 2}]"
            }
        }
        if {[lindex $boxes 0 0] - [$die xMin] > 12000} { error "u_lane0 is not at the west end" }
        if {abs($span - 62600) > 192} { error "back row shifted by [um $span] um, not one lane span of 62.6 um" }
        format "%d lanes, front row at y %s, back row at y %s shifted %s um east" $lanes [um $front_y] [um $back_y] [um $span]
    }

    check channels {
        if {!$lanes} { error "partitions not found" }
        set gaps {}
        for {set lane 2} {$lane < $lanes} {incr lane} {
            set west [[[$block findInst u_lane[expr {$lane - 2}]] getBBox] xMax]
            set east [[[$block findInst u_lane$lane] getBBox] xMin]
            lappend gaps [list "u_lane[expr {$lane - 2}] to u_lane$lane" [expr {$east - $west}]]
        }
        set front [[$block findInst u_lane0] getBBox]
        set back [[$block findInst u_lane1] getBBox]
        lappend gaps [list "front to back row" [expr {[$back yMin] - [$front yMax]}]]
        foreach gap $gaps {
            lassign $gap name width
            if {$width <= 0 || $width > 12000} { error "channel $name is [um $width] um, not above 0 and at most 12" }
        }
        set partition_gaps [lmap gap [lrange $gaps 0 end-1] {lindex $gap 1}]
        format "between partitions %s to %s um, between rows %s um" \
            [um [tcl::mathfunc::min {*}$partition_gaps]] [um [tcl::mathfunc::max {*}$partition_gaps]] [um [lindex $gaps end 1]]
    }

    # pins
    check south_pins {
        if {!$lanes} { error "lane count not found" }
        set all {}
        set first ""
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set names [lane_pin_order lane${lane}_]
            set xs [pin_run $names 172]
            if {$first ne "" && [lindex $xs 0] <= $last} { error "lane $lane pins do not start east of lane [expr {$lane - 1}]" }
            if {$first eq ""} { set first [lindex $xs 0] }
            set last [lindex $xs end]
            lappend all {*}$names
        }
        set names [stat_pin_order]
        set xs [pin_run $names 172]
        if {[lindex $xs 0] <= $last} { error "pstat_valid does not follow the last lane" }
        lappend all {*}$names
        edge_pins $all south {}
        lassign [same_layer_spacing $all 144] layers closest
        format "%d pins from %s to %s um, slots 0.172 apart in each group, %s um apart on one layer (%s)" \
            [llength $all] [um $first] [um [lindex $xs end]] [um $closest] [join [lsort $layers] ,]
    }

    check pins_under_lanes {
        if {!$lanes} { error "lane count not found" }
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set box [[$block findInst u_lane$lane] getBBox]
            foreach name [lane_pin_order lane${lane}_] {
                set x [lindex [pin_shape $name] 1]
                if {$x < [$box xMin] || $x > [$box xMax]} { error "$name at [um $x] um is not under u_lane$lane" }
            }
        }
        return "every lane's pins under its own partition"
    }

    check west_pins {
        if {!$lanes} { error "lane count not found" }
        set names {clk scan_clk rst_n scan_mode scan_en}
        for {set bit 0} {$bit < 8 * $lanes + 4} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
        format "%d clock, reset, test and scan pins" [edge_pins $names west {}]
    }

    check keepout {
        check_keepouts 0 0
    }

    # scan
    check top_chains {
        if {!$lanes} { error "lane count not found" }
        set bits {}
        for {set bit [expr {8 * $lanes}]} {$bit < 8 * $lanes + 4} {incr bit} { lappend bits $bit }
        check_chains $bits [expr {8 * $lanes + 4}]
    }

    check lane_chains {
        if {!$lanes} { error "lane count not found" }
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set inst [$block findInst u_lane$lane]
            for {set chain 0} {$chain < 8} {incr chain} {
                set bit [expr {8 * $lane + $chain}]
                set found [scan_reach [port_net "scan_in\[$bit\]"]]
                if {$found ne [list [list partition $inst "scan_in\[$chain\]"]]} {
                    error "scan_in\[$bit\] does not lead to u_lane$lane/scan_in\[$chain\] alone"
                }
                set iterm [$inst findITerm "scan_out\[$chain\]"]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "u_lane$lane/scan_out\[$chain\] is open" }
                if {[scan_reach [$iterm getNet]] ne [list [list port "scan_out\[$bit\]"]]} {
                    error "u_lane$lane/scan_out\[$chain\] does not lead to scan_out\[$bit\] alone"
                }
            }
        }
        format "%d partition chains joined to their ports" [expr {8 * $lanes}]
    }

    check spare_flops check_spare_flops
    check pin_edges check_pin_edges
    check layers check_layers
    check cells check_cells
}

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
