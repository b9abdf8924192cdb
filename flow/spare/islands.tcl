# Spare stage, step 1: free runs, island plan and the spares with their tie nets

source flow/spare/level.tcl

# read release 1.2's final database and time it
open_level $::env(SPARE_FROM)
report_timing_state start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out: under and beside each SRAM or partition (its halo), and the pin strips
# In the partition the pin strips are the 2.16 um keep-outs in front of the SRAMs' pin edges, which the
# floorplan leaves to the SRAMs' hold buffers and pin access. At the top it is the south strip under the
# front row of partitions, which holds the port buffers of 2,982 pins.
set keepout {}
if {$level eq "lane"} {
    set halo_x 0.54
    set halo_y 0.54
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin_strip]
    }
} else {
    set halo_x 1.08
    set halo_y 0.54
    set front_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend front_y [$box yMin]
        }
    }
    set die [$block getDieArea]
    lappend keepout [list [$die xMin] [$die yMin] [$die xMax] [expr {[tcl::mathfunc::min {*}$front_y] - round($halo_y * $dbu)}] pin_strip]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepout [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] macro]
    }
}

# query the free sites: every row's sites less the cells that are not fill
# Fill is free, since it is removed where an island goes and put back afterwards.
set occupied {}
set registers {}
set own 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $fillers} continue
    set box [$inst getBBox]
    set y [$box yMin]
    while {$y < [$box yMax]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
        incr y 270
    }
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr own
    if {[regexp {^(S?DF|DHL|DLL)} $name]} {
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
# the signal wiring over the rows: M1 and M2 wires and the vias that land on them
# A spare may not stand under them: its M1 pins need a free M2 track above them for the tie net's via, and
# the flop's own M2 pin shapes would touch them. Each shape blocks its x-extent and two sites either side
# in every row that it crosses inside the rails.
set wired {}
set low_layers {M1 M2 V1 V2}
set row_offset [expr {[[[lindex [$block getRows] 0] getBBox] yMin] % 270}]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low_layers} continue
        set x0 [expr {[$shape xMin] - 108}]
        set x1 [expr {[$shape xMax] + 108}]
        set y [expr {([$shape yMin] - $row_offset) / 270 * 270 + $row_offset}]
        while {$y < [$shape yMax]} {
            if {[$shape yMax] > $y + 18 && [$shape yMin] < $y + 252} {
                dict lappend wired $y [list $x0 $x1]
            }
            incr y 270
        }
    }
}
set wire_file [open $spare_dir/wired.tsv w]
puts $wire_file "row_y\tx_min\tx_max"
dict for {y spans} $wired {
    foreach span $spans {
        puts $wire_file "$y\t[join $span \t]"
    }
}
close $wire_file

set runs_file [open $spare_dir/free_runs.tsv w]
puts $runs_file "row_y\torient\tx_min\tx_max"
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set orient [$row getOrient]
    set site [[$row getSite] getWidth]
    set busy [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    set x [$box xMin]
    foreach span [concat $busy [list [list [$box xMax] [$box xMax]]]] {
        lassign $span from to
        if {$from > $x} {
            puts $runs_file "$y\t$orient\t$x\t[expr {min($from, [$box xMax])}]"
        }
        set x [expr {max($x, $to)}]
        if {$x >= [$box xMax]} break
    }
}
close $runs_file
set out [open $spare_dir/registers.tsv w]
puts $out "name\tx\ty"
foreach register $registers {
    puts $out [join $register \t]
}
close $out
set out [open $spare_dir/keepout.tsv w]
puts $out "x_min\ty_min\tx_max\ty_max\tkind"
foreach box $keepout {
    puts $out [join $box \t]
}
close $out
set out [open $spare_dir/island_cells.tsv w]
puts $out "function\tcount\tcell\twidth\tpins"
foreach {function count cell pins} $island_cells {
    set master [[ord::get_db] findMaster $cell]
    puts $out "$function\t$count\t$cell\t[$master getWidth]\t$pins"
}
close $out
puts "spare: $own instances of the level's own, [llength $registers] registers, [llength [$block getRows]] rows"

# plan the islands
exec python3 flow/spare/plan.py --dir $spare_dir --level $level --own $own --site 54 --row 270 >@ stdout 2>@ stderr

# make the spares: fill is removed only under the planned cells
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set plan [open $spare_dir/plan.tsv]
gets $plan
set removed 0
set made {}
set tie_nets {}
while {[gets $plan line] >= 0} {
    lassign [split $line \t] island name cell x y orient pins
    set master [[ord::get_db] findMaster $cell]
    set x_max [expr {$x + [$master getWidth]}]
    set kept {}
    foreach fill [expr {[dict exists $fill_by_row $y] ? [dict get $fill_by_row $y] : {}}] {
        lassign $fill from to inst
        if {$from < $x_max && $to > $x} {
            odb::dbInst_destroy $inst
            incr removed
        } else {
            lappend kept $fill
        }
    }
    dict set fill_by_row $y $kept
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin tie} $pins {
        set net_name spare_${island}_$tie
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            lappend tie_nets $net
        }
        [$inst findITerm $pin] connect $net
    }
    lappend made $inst
}
close $plan
# Supplies first, then dont_touch, which bars every later change of a spare's connections.
global_connect
check_placement -verbose
foreach inst $made {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "spare: made [llength $made] spares and [llength $tie_nets] tie nets, removed $removed fill cells"
save_level 1_spares
write_def $spare_dir/1_spares.def
puts "spare: wrote $spare_dir/1_spares.def"
