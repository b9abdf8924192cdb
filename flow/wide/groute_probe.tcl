# mrtf_lane global route probe, release 1.6
source flow/wide/setup.tcl
open_stage 5_place
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(PROBE_DIR)
file mkdir $report_dir
set srams [find_srams probe]
# The router writes its report only when gcells stay over capacity, so an old one is removed first.
file delete $report_dir/congestion.rpt

# route globally
# M2 and M3 keep the route stage's cuts, and M4 to M6 get none, so that the pin edges and the channel
# are judged at their full track count.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
write_guides $report_dir/probe.guide

# name the regions
# A pin gcell holds an SRAM's pin edge, and its M4 tracks are mostly over the SRAM. The edge is the two
# gcells beside it on the channel side, and the channel is the rest of the space between the SRAMs.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set box0 [[lindex $srams 0] getBBox]
set box1 [[lindex $srams 1] getBBox]
set edge0 [$box0 xMax]
set edge1 [$box1 xMin]
set sram_south [$box0 yMin]
set sram_north [$box0 yMax]
proc region {x0 x1 y} {
    global box0 box1 edge0 edge1 sram_south sram_north gcell
    set x [expr {($x0 + $x1) / 2}]
    if {$y >= $sram_south && $y < $sram_north} {
        if {$x0 <= $edge0 && $x1 > $edge0} { return pins_sram0 }
        if {$x0 < $edge1 && $x1 >= $edge1} { return pins_sram1 }
        if {$x0 > $edge0 && $x0 < $edge0 + 2 * $gcell} { return edge_sram0 }
        if {$x1 < $edge1 && $x1 > $edge1 - 2 * $gcell} { return edge_sram1 }
        if {$x > $edge0 && $x < $edge1} { return channel }
    }
    foreach box [list $box0 $box1] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return over_srams }
    }
    if {$x < [$box0 xMin]} { return logic }
    return south_strip
}
set regions {pins_sram0 edge_sram0 channel edge_sram1 pins_sram1 over_srams logic south_strip}
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
for {set ix 0} {$ix < $columns} {incr ix} {
    for {set iy 0} {$iy < $rows} {incr iy} {
        set y [expr {([lindex $grid_y $iy] + [lindex $grid_y [expr {$iy + 1}]]) / 2}]
        set gcell_region($ix,$iy) [region [lindex $grid_x $ix] [lindex $grid_x [expr {$ix + 1}]] $y]
    }
}

# find the gcell of a coordinate
proc gcell_index {values coordinate} {
    set low 0
    set high [expr {[llength $values] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $values $middle] <= $coordinate} { set low $middle } else { set high [expr {$middle - 1}] }
    }
    return $low
}

# count the free tracks of each gcell
# A track is lost where it passes within half a pitch of a supply strap or an SRAM obstruction on its
# layer, in proportion to the length lost inside the gcell.
set layers {M2 M3 M4 M5 M6}
foreach name $layers {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set blocks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $name} continue
                lappend blocks [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach inst $srams {
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $name} {
                set box [$inst getBBox]
                lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    set track_grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set along [expr {$horizontal ? $grid_x : $grid_y}]
    set across [expr {$horizontal ? $grid_y : $grid_x}]
    foreach track $tracks {
        set lost {}
        foreach box $blocks {
            lassign $box x0 y0 x1 y1
            if {$horizontal} {
                if {$track > $y0 - $pitch / 2 && $track < $y1 + $pitch / 2} { lappend lost [list $x0 $x1] }
            } elseif {$track > $x0 - $pitch / 2 && $track < $x1 + $pitch / 2} {
                lappend lost [list $y0 $y1]
            }
        }
        set row [gcell_index $across $track]
        for {set index 0} {$index < [llength $along] - 1} {incr index} {
            set from [lindex $along $index]
            set to [lindex $along [expr {$index + 1}]]
            set free [expr {$to - $from}]
            foreach span $lost {
                lassign $span a b
                set free [expr {$free - max(0, min($b, $to) - max($a, $from))}]
            }
            set share [expr {max(0.0, double($free) / ($to - $from))}]
            set key [expr {$horizontal ? "$index,$row" : "$row,$index"}]
            if {[info exists capacity($name,$key)]} {
                set capacity($name,$key) [expr {$capacity($name,$key) + $share}]
            } else {
                set capacity($name,$key) $share
            }
        }
    }
}

# count the nets that each gcell carries on each layer
set handle [open $report_dir/probe.guide]
set net ""
while {[gets $handle line] >= 0} {
    if {$line eq "("} {
        array unset seen
        continue
    }
    if {$line eq ")"} continue
    set words [split $line]
    if {[llength $words] == 1} {
        set net $line
        continue
    }
    lassign $words x0 y0 x1 y1 name
    if {[lsearch -exact $layers $name] < 0} continue
    set ix0 [gcell_index $grid_x $x0]
    set ix1 [gcell_index $grid_x [expr {$x1 - 1}]]
    set iy0 [gcell_index $grid_y $y0]
    set iy1 [gcell_index $grid_y [expr {$y1 - 1}]]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        for {set iy $iy0} {$iy <= $iy1} {incr iy} {
            if {[info exists seen($name,$ix,$iy)]} continue
            set seen($name,$ix,$iy) 1
            if {[info exists demand($name,$ix,$iy)]} { incr demand($name,$ix,$iy) } else { set demand($name,$ix,$iy) 1 }
        }
    }
}
close $handle

# write the usage by region and layer
set out [open $report_dir/groute_probe.txt w]
set gcells [open $report_dir/gcells.tsv w]
puts $out "Guide usage by region and layer: nets through a gcell over its free tracks, summed over the region."
puts $out "A pin gcell holds an SRAM's pin edge, whose pins fill the few M4 tracks left outside the SRAM."
puts $out [format "%-12s %-5s %8s %8s %8s %7s %s" region layer gcells demand tracks usage "gcells over 90% / 100%"]
foreach name $layers {
    foreach region $regions {
        set count 0
        set used 0
        set free 0.0
        set over90 0
        set over100 0
        foreach key [array names gcell_region] {
            if {$gcell_region($key) ne $region} continue
            incr count
            set nets [expr {[info exists demand($name,$key)] ? $demand($name,$key) : 0}]
            set tracks [expr {[info exists capacity($name,$key)] ? $capacity($name,$key) : 0.0}]
            incr used $nets
            set free [expr {$free + $tracks}]
            if {$nets > 0.9 * $tracks} { incr over90 }
            if {$nets > $tracks} { incr over100 }
        }
        if {!$count} continue
        set usage [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        puts $out [format "%-12s %-5s %8d %8d %8.0f %6.1f%% %d / %d" $region $name $count $used $free $usage $over90 $over100]
        puts [format "probe: %s %s usage %.1f%%, %d of %d gcells over 90%%, %d over 100%%" $region $name $usage \
            $over90 $count $over100]
    }
}

# write the worst gcells of the SRAM block's channel and edges, and of the whole partition
foreach scope {block all} {
    puts $out ""
    puts $out "Worst gcells on M4, M5 and M6, [expr {$scope eq "block" ? "edges and channel" : "whole partition but the pin gcells"}]"
    puts $out [format "%-5s %-12s %-24s %6s %6s %7s" layer region "gcell (um)" nets tracks usage]
    foreach name {M4 M5 M6} {
        set ranked {}
        foreach key [array names gcell_region] {
            if {$scope eq "block" && $gcell_region($key) ni {edge_sram0 channel edge_sram1}} continue
            if {$gcell_region($key) in {pins_sram0 pins_sram1}} continue
            set nets [expr {[info exists demand($name,$key)] ? $demand($name,$key) : 0}]
            set tracks [expr {[info exists capacity($name,$key)] ? $capacity($name,$key) : 0.0}]
            if {!$nets} continue
            set ratio [expr {$tracks > 0 ? $nets / $tracks : 1e9}]
            lappend ranked [list $ratio $key $nets $tracks]
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
            lassign $entry ratio key nets tracks
            lassign [split $key ,] ix iy
            set where [format "(%.2f, %.2f)" [expr {double([lindex $grid_x $ix]) / $dbu}] [expr {double([lindex $grid_y $iy]) / $dbu}]]
            puts $out [format "%-5s %-12s %-24s %6d %6.1f %6.0f%%" $name $gcell_region($key) $where $nets $tracks \
                [expr {min(100.0 * $ratio, 9999.0)}]]
        }
    }
}

# list the gcells over 90% for the picture
foreach name {M4 M5 M6} {
    foreach key [array names demand $name,*] {
        lassign [split $key ,] layer ix iy
        set tracks [expr {[info exists capacity($key)] ? $capacity($key) : 0.0}]
        if {$demand($key) <= 0.9 * $tracks} continue
        puts $gcells [join [list $layer [lindex $grid_x $ix] [lindex $grid_y $iy] [lindex $grid_x [expr {$ix + 1}]] \
            [lindex $grid_y [expr {$iy + 1}]] $demand($key) [format %.1f $tracks] $gcell_region($ix,$iy)] \t]
    }
}
close $gcells

# sort the router's overflow report by region
puts $out ""
puts $out "Gcells that the router reports over capacity, by region and direction"
set reported [dict create]
if {[file exists $report_dir/congestion.rpt]} {
    set handle [open $report_dir/congestion.rpt]
    set kind ""
    while {[gets $handle line] >= 0} {
        regexp {violation type: (\w+) congestion} $line -> kind
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
            dict incr reported "[region [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}] $y] $kind"
        }
    }
    close $handle
}
if {![dict size $reported]} {
    puts $out "none"
    puts "probe: the router reports no gcell over capacity"
}
dict for {key count} $reported {
    puts $out "$key $count"
    puts "probe: router overflow $key: $count gcells"
}
close $out

# report the cells between the SRAMs
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[region [$box xMin] [$box xMax] [$box yMin]] ni {edge_sram0 channel edge_sram1 pins_sram0 pins_sram1}} continue
    set name [$inst getName]
    set cell [$master getName]
    if {[string match TAPCELL* $cell]} {
        set kind taps
    } elseif {[string match ICG* $cell]} {
        set kind clock_gates
    } elseif {[string match hold* $name]} {
        set kind hold_buffers
    } elseif {[string match u_bloom.mask7* $name] && [string match SDF* $cell]} {
        set kind mask_registers
    } elseif {[string match u_bloom.entry_data* $name] && [string match SDF* $cell]} {
        set kind write_data_registers
    } elseif {[string match SDF* $cell]} {
        set kind other_registers
    } elseif {[string match u_bloom.* $name]} {
        set kind bloom_logic
    } elseif {[regexp {^u_[a-z]+\.} $name]} {
        set kind other_logic
    } else {
        set kind repair_and_port_buffers
    }
    dict incr kinds $kind
}
dict for {kind count} $kinds { puts "probe: cells between the SRAMs, $kind $count" }
puts "probe: wrote $report_dir/groute_probe.txt"
