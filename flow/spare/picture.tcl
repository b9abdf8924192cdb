# Spare island picture

set platform_dir $::env(PLATFORM_DIR)
set level $::env(SPARE_LEVEL)
set spare_dir $::env(SPARE_DIR)
set picture $::env(SPARE_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$level eq "lane"} {
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_def $spare_dir/mrtf_lane.def
    set width 1000
    set unit_pixels 3
} else {
    read_lef $spare_dir/views/mrtf_lane.lef
    read_def $spare_dir/mrtf_top.def
    set width 1600
    set unit_pixels 2
}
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

# mark each spare and take the extent of each island's spares
set spares 0
set extents [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    mark $spare_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $extents $island]} {
        lassign [dict get $extents $island] x0 y0 x1 y1
        set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set extents $island $extent
    incr spares
}

# compare the islands with the plan's table
set table [open $spare_dir/islands.tsv]
set listed [expr {[llength [split [string trim [read $table]] \n]] - 1}]
close $table
if {$listed != [dict size $extents]} {
    puts "picture: warning, the layout has [dict size $extents] islands and islands.tsv lists $listed"
}

# island numbers in seven segments on a grid of 4 by 7 units
set segments {
    a {0 6 4 7} b {3 3 4 7} c {3 0 4 4} d {0 0 4 1} e {0 0 1 4} f {0 3 1 7} g {0 3 4 4}
}
set digits {0 abcdef 1 bc 2 abdeg 3 abcdg 4 bcfg 5 acdfg 6 acdefg 7 abc 8 abcdefg 9 abcdfg}

proc draw_number {text x y unit} {
    global segments digits island_layer
    foreach digit [split $text ""] {
        foreach segment [split [dict get $digits $digit] ""] {
            lassign [dict get $segments $segment] x0 y0 x1 y1
            mark $island_layer [expr {$x + $x0 * $unit}] [expr {$y + $y0 * $unit}] \
                [expr {$x + $x1 * $unit}] [expr {$y + $y1 * $unit}]
        }
        set x [expr {$x + 5 * $unit}]
    }
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# outline each island's extent, grown by three pixels
# The outline is taken from the cells themselves, because the plan's table gives an island's centre as the
# mean of its cells and not the centre of the box that the cells were packed in.
set margin [expr {3 * $pixel}]
set stroke [expr {2 * $pixel}]
set islands {}
foreach island [lsort [dict keys $extents]] {
    lassign [dict get $extents $island] x0 y0 x1 y1
    lappend islands [list $island [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# number each island at the first of eight places around it that meets no outline or number
set unit [expr {$unit_pixels * $pixel}]
set taken {}
foreach island $islands {
    lappend taken [lrange $island 1 4]
}
foreach island $islands {
    lassign $island name x0 y0 x1 y1
    mark $island_layer $x0 $y0 $x1 [expr {$y0 + $stroke}]
    mark $island_layer $x0 [expr {$y1 - $stroke}] $x1 $y1
    mark $island_layer $x0 $y0 [expr {$x0 + $stroke}] $y1
    mark $island_layer [expr {$x1 - $stroke}] $y0 $x1 $y1

    set label_dx [expr {(5 * [string length $name] - 1) * $unit}]
    set label_dy [expr {7 * $unit}]
    set left [expr {$x0 - $unit - $label_dx}]
    set middle_x [expr {($x0 + $x1 - $label_dx) / 2}]
    set right [expr {$x1 + $unit}]
    set below [expr {$y0 - $unit - $label_dy}]
    set middle_y [expr {($y0 + $y1 - $label_dy) / 2}]
    set above [expr {$y1 + $unit}]
    set places [list [list $middle_x $above] [list $middle_x $below] [list $right $middle_y] [list $left $middle_y] \
        [list $right $above] [list $left $above] [list $right $below] [list $left $below]]
    set label {}
    foreach place $places {
        lassign $place x y
        set box [list $x $y [expr {$x + $label_dx}] [expr {$y + $label_dy}]]
        if {$x < [$die xMin] || $y < [$die yMin]
            || $x + $label_dx > [$die xMax] || $y + $label_dy > [$die yMax]} {
            continue
        }
        if {![overlaps $box $taken]} {
            set label $box
            break
        }
    }
    if {$label eq ""} {
        lassign [lindex $places 0] x y
        set label [list $x $y [expr {$x + $label_dx}] [expr {$y + $label_dy}]]
        puts "picture: the number of island $name overlaps another mark"
    }
    lappend taken $label
    draw_number $name {*}[lrange $label 0 1] $unit
}
puts "picture: marked $spares spares in [llength $islands] islands"

# hide the cells and every net but the marks
# Detailed view is turned on, because without it the shapes under about five pixels are skipped, most of
# the spares among them.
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
