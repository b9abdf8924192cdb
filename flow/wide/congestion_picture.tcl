# Release 1.6 congestion picture

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set report_dir $::env(PROBE_DIR)
set picture $::env(PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $def_file
set width 1000
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# draw the cells as filled runs of each row
# The cells of each row are merged into runs and drawn as M1 obstructions, which keeps the PNG small.
set cell_layer [$tech findLayer M1]
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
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
        lassign $span x0 x1 y1
    }
    odb::dbObstruction_create $block $cell_layer $x0 $y $x1 $y1
}

# net for the marks
# The marks are special wires of an analog net, which stay visible while every other net is hidden.
set marks [odb::dbNet_create $block picture_marks]
$marks setSpecial
$marks setSigType ANALOG
set mark_wire [odb::dbSWire_create $marks ROUTED]

# mark each gcell over 90% on its layer, inset so that neighbours stay apart
# The pin gcells are left out, because the SRAM's own pins fill the few M4 tracks that they keep.
set inset 40
set counts [dict create]
set handle [open $report_dir/gcells.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] layer x0 y0 x1 y1 nets tracks region
    if {[string match pins_* $region]} continue
    set box [list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]]
    odb::dbSBox_create $mark_wire [$tech findLayer $layer] {*}[lmap value $box {expr {2 * ($value / 2)}}] NONE
    dict incr counts $layer
}
close $handle

# mark the gcells that the router reports over capacity, on the pad layer
set overflow [$tech findLayer Pad]
set reported 0
if {[file exists $report_dir/congestion.rpt]} {
    set units [$block getDbUnitsPerMicron]
    set handle [open $report_dir/congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {2 * round($value * $units / 2.0)}}]
        odb::dbSBox_create $mark_wire $overflow {*}$box NONE
        incr reported
    }
    close $handle
}
foreach layer {M4 M5 M6} {
    puts "picture: [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}] gcells over 90% on $layer"
}
puts "picture: $reported gcells over capacity"

# hide the cells and every net but the marks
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

# close-up of the channel
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set north [tcl::mathfunc::max {*}$ys]
set channel [list [expr {$west / double($units) + 25}] [expr {$south / double($units) - 2}] \
    [expr {$east / double($units) - 25}] [expr {$north / double($units) + 0.5}]]
save_image -width 900 -area $channel {*}$options [file rootname $picture]_channel.png
puts "picture: wrote [file rootname $picture]_channel.png of ([join [lmap value $channel {format %.1f $value}] {, }]) um"
