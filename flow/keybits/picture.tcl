# Keybits change picture

set platform_dir $::env(PLATFORM_DIR)
set keybits_dir $::env(KEYBITS_DIR)
set picture $::env(KEYBITS_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $keybits_dir/mrtf_lane.def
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

# read the used spares and the changed nets
set used {}
set source [open $keybits_dir/used_spares.tsv]
gets $source
while {[gets $source line] >= 0} {
    dict set used [lindex [split $line \t] 0] 1
}
close $source
set changed {}
set source [open $keybits_dir/changed_nets.txt]
foreach line [split [string trim [read $source]] \n] {
    lappend changed [lindex $line 0]
}
close $source

# mark every spare, and the used ones larger on a layer of their own
set used_layer [$tech findLayer M5]
set net_layer [$tech findLayer M3]
set register_layer [$tech findLayer M4]
set grow [expr {2 * $pixel}]
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $used [$inst getName]]} {
        mark $used_layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    } else {
        mark $spare_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr spares
}

# take the extent of the change
proc extend {x0 y0 x1 y1} {
    global extent
    if {![info exists extent]} {
        set extent [list $x0 $y0 $x1 $y1]
        return
    }
    lassign $extent a0 b0 a1 b1
    set extent [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}

# outline the registers of the change: the KEYS field and the key stage's k
set registers 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_config\.keys\[[2-5]\]\$|^u_keys\.out_bits_per_key\[[0-3]\]\$} $name]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    set stroke $pixel
    mark $register_layer $x0 $y0 $x1 [expr {$y0 + $stroke}]
    mark $register_layer $x0 [expr {$y1 - $stroke}] $x1 $y1
    mark $register_layer $x0 $y0 [expr {$x0 + $stroke}] $y1
    mark $register_layer [expr {$x1 - $stroke}] $y0 $x1 $y1
    extend $x0 $y0 $x1 $y1
    incr registers
}

# draw the changed nets' wires at least two pixels wide
set shapes 0
set half $pixel
set source [open $keybits_dir/changed_wires.tsv]
gets $source
while {[gets $source line] >= 0} {
    lassign [split $line \t] name layer x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    mark $net_layer [expr {min($x0, $cx - $half)}] [expr {min($y0, $cy - $half)}] \
        [expr {max($x1, $cx + $half)}] [expr {max($y1, $cy + $half)}]
    extend $x0 $y0 $x1 $y1
    incr shapes
}
close $source
if {!$shapes} {
    error "picture: no wires of the changed nets in $keybits_dir/changed_wires.tsv"
}
# outline the change, grown by 3 um, in the whole picture
set units [$block getDbUnitsPerMicron]
lassign $extent x0 y0 x1 y1
set x0 [expr {max([$die xMin], $x0 - 3 * $units)}]
set y0 [expr {max([$die yMin], $y0 - 3 * $units)}]
set x1 [expr {min([$die xMax], $x1 + 3 * $units)}]
set y1 [expr {min([$die yMax], $y1 + 3 * $units)}]
set stroke [expr {2 * $pixel}]
mark $register_layer $x0 $y0 $x1 [expr {$y0 + $stroke}]
mark $register_layer $x0 [expr {$y1 - $stroke}] $x1 $y1
mark $register_layer $x0 $y0 [expr {$x0 + $stroke}] $y1
mark $register_layer [expr {$x1 - $stroke}] $y0 $x1 $y1
set zoom [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
puts "picture: $spares spares, [dict size $used] used, $registers registers outlined, $shapes wire shapes of [llength $changed] changed nets"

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
save_image -width 800 -area $zoom {*}$options [file rootname $picture]_zoom.png
puts "picture: wrote [file rootname $picture]_zoom.png of ([join [lmap value $zoom {format %.1f $value}] {, }]) um"
puts "picture: wrote $picture"
