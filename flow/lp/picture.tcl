# Release 1.5 clock picture

set platform_dir $::env(PLATFORM_DIR)
set lane_dir $::env(LP_LANE_DIR)
set picture $::env(LP_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $lane_dir/mrtf_lane.def
set width 1000
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set pixel [expr {double([$die dx]) / $width}]

# draw the cells as filled runs of each row
# The cells of each row are merged into runs and drawn as M6 obstructions, because the outlines of some
# 30,000 cells drawn one by one give a PNG of about 1 MB. Fill is left out and free sites stay black.
set cell_layer [$tech findLayer M6]
set rows [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    incr cells
}
set runs 0
dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] x0 x1 y1
    foreach span [lrange $spans 1 end] {
        lassign $span from to top
        if {$from <= $x1} {
            set x1 [expr {max($x1, $to)}]
            set y1 [expr {max($y1, $top)}]
            continue
        }
        odb::dbObstruction_create $block $cell_layer $x0 $y $x1 $y1
        incr runs
        lassign $span x0 x1 y1
    }
    odb::dbObstruction_create $block $cell_layer $x0 $y $x1 $y1
    incr runs
}
puts "picture: $cells cells drawn as $runs runs"

# net for the marks
# The marks are special wires of an analog net. The design has no analog net, and the marks stay visible
# while every other net is hidden. Wires are drawn brighter than obstructions.
set marks [odb::dbNet_create $block picture_marks]
$marks setSpecial
$marks setSigType ANALOG
set mark_wire [odb::dbSWire_create $marks ROUTED]
set spare_layer [$tech findLayer Pad]
set island_layer [$tech findLayer M7]

# Snap the corners to even units, because a box whose width and height are both odd is refused.
proc mark {layer x0 y0 x1 y1} {
    global mark_wire
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {2 * round($value / 2.0)}]
    }
    odb::dbSBox_create $mark_wire $layer {*}$box NONE
}

# mark every spare
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    mark $spare_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr spares
}

# mark the clock tree's buffers and gates
set tree_layer [$tech findLayer M4]
set gate_layer [$tech findLayer M5]
set wire_layer [$tech findLayer M3]
set grow [expr {5 * $pixel}]
set tree 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* $name] && ![string match ICG* $master]} continue
    if {[string match *u_sram*.u_gate* $name]} continue
    set box [$inst getBBox]
    mark $tree_layer [expr {[$box xMin] - 2 * $pixel}] [expr {[$box yMin] - 2 * $pixel}] \
        [expr {[$box xMax] + 2 * $pixel}] [expr {[$box yMax] + 2 * $pixel}]
    incr tree
}

# mark each SRAM gate larger, with a line to its SRAM's clock pin
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gate ""
    foreach term [[[$inst findITerm clk] getNet] getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "picture: [$inst getName] clk is not driven by a clock gate"
    }
    set box [$gate getBBox]
    mark $gate_layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    mark $wire_layer [expr {min($gate_x, $pin_x)}] [expr {$gate_y - $pixel}] [expr {max($gate_x, $pin_x)}] [expr {$gate_y + $pixel}]
    mark $wire_layer [expr {$pin_x - $pixel}] [expr {min($gate_y, $pin_y)}] [expr {$pin_x + $pixel}] [expr {max($gate_y, $pin_y)}]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_x $pin_y] axis {x y x y x y} {
        lappend ${axis}_seen $value
    }
    incr gates
}
if {$gates != 8} {
    error "picture: $gates SRAM gates found, not 8"
}
puts "picture: $spares spares, $tree clock buffers and gates, $gates SRAM gates"

# hide the cells and every net but the marks
# Detailed view is turned on, because without it the shapes under about five pixels are skipped.
set options {}
foreach class {{Buffers/Inverters/Netlist} {Buffers/Inverters/Timing opt.} {Clock tree/Buffer/Inverter}
    {Clock tree/Clock gate} {Level shifter} Combinational Sequential} {
    lappend options -display_option [list Instances/StdCells/$class false]
}
foreach class {{Fill cell} Endcap Welltap {Tie high/low} Antenna Cover Other} {
    lappend options -display_option [list Instances/Physical/$class false]
}
foreach type {Signal Power Ground Clock Reset {Tie off} Scan} {
    lappend options -display_option [list Nets/$type false]
}
lappend options -display_option {{Misc/Detailed view} true}
save_image -width $width {*}$options $picture
puts "picture: wrote $picture"

# close-up of the SRAM gates, 6 um around them
set units [$block getDbUnitsPerMicron]
set zoom [list [expr {[tcl::mathfunc::min {*}$x_seen] / double($units) - 6}] [expr {[tcl::mathfunc::min {*}$y_seen] / double($units) - 6}] \
    [expr {[tcl::mathfunc::max {*}$x_seen] / double($units) + 6}] [expr {[tcl::mathfunc::max {*}$y_seen] / double($units) + 6}]]
save_image -width 900 -area $zoom {*}$options [file rootname $picture]_zoom.png
puts "picture: wrote [file rootname $picture]_zoom.png of ([join [lmap value $zoom {format %.1f $value}] {, }]) um"
