# Spare check bad copies

# read the inputs
foreach name {SPARE_BAD_FROM SPARE_BAD_KIND SPARE_BAD_TO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare bad: $name is not set"
    }
}
set kind $::env(SPARE_BAD_KIND)
if {$kind ni {open_input no_island no_wiring}} {
    error "spare bad: unknown kind '$kind', not open_input, no_island or no_wiring"
}
read_db $::env(SPARE_BAD_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sort spares and registers
set islands {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
        dict lappend islands $island $inst
    } elseif {![$master isBlock] && [regexp {^(S?DF|DHL|DLL)} [$master getName]]} {
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
if {![dict size $islands]} {
    error "spare bad: no spares in $::env(SPARE_BAD_FROM)"
}
set islands [dict create {*}[lsort -stride 2 -dictionary $islands]]

if {$kind eq "open_input"} {
    # open a spare input
    # The first connected input of the first spare by name is taken, tie cells excepted. Its dont_touch is
    # cleared for the edit and put back after it.
    set done 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat {*}[dict values $islands]]] {
        if {[string match *_tie* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
            set inst_touch [$inst isDoNotTouch]
            set net_touch [$net isDoNotTouch]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $inst_touch
            $net setDoNotTouch $net_touch
            puts "spare bad: open_input: disconnected [$inst getName]/[[$iterm getMTerm] getName] from [$net getName]"
            set done 1
            break
        }
        if {$done} break
    }
    if {!$done} {
        error "spare bad: no connected spare input found"
    }
} elseif {$kind eq "no_wiring"} {
    # strip the first island's tie wiring
    set island [lindex [dict keys $islands] 0]
    set stripped {}
    foreach tie {hi lo} {
        set net [$block findNet spare_${island}_$tie]
        if {$net eq "NULL"} {
            error "spare bad: no tie net spare_${island}_$tie"
        }
        set net_touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net setDoNotTouch $net_touch
        lappend stripped [$net getName]
    }
    puts "spare bad: no_wiring: stripped the wiring of [join $stripped { and }]"
} else {
    # find island centres
    set centres {}
    dict for {island insts} $islands {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        dict set centres $island [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }

    # find each register's first and second island
    set beyond {}
    set worst {}
    foreach register $registers {
        lassign $register name x y
        set first {inf none}
        set second inf
        dict for {island centre} $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < [lindex $first 0]} {
                set second [lindex $first 0]
                set first [list $distance $island]
            } elseif {$distance < $second} {
                set second $distance
            }
        }
        set island [lindex $first 1]
        if {$second > 20.0} {
            dict incr beyond $island
        }
        if {![dict exists $worst $island] || $second > [lindex [dict get $worst $island] 0]} {
            dict set worst $island [list $second $name]
        }
    }

    # choose the island to remove
    # The island whose loss leaves the most registers beyond 20 um is taken, ties going to the farthest one.
    set pick {}
    dict for {island farthest} $worst {
        set score [list [expr {[dict exists $beyond $island] ? [dict get $beyond $island] : 0}] [lindex $farthest 0]]
        if {![llength $pick] || [lindex $score 0] > [lindex $pick 1] || ([lindex $score 0] == [lindex $pick 1] && [lindex $score 1] > [lindex $pick 2])} {
            set pick [list $island {*}$score]
        }
    }
    if {![llength $pick]} {
        error "spare bad: no register found to choose an island by"
    }
    lassign $pick island count farthest

    # remove its cells and tie nets
    set nets [lmap tie {hi lo} {set net [$block findNet spare_${island}_$tie]; if {$net eq "NULL"} continue; set net}]
    foreach net $nets {
        $net setDoNotTouch 0
    }
    set cells 0
    foreach inst [dict get $islands $island] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    set ties [llength $nets]
    puts "spare bad: no_island: removed island $island ($cells cells, $ties tie nets): $count registers then beyond 20 um, worst [format %.2f $farthest] um ([lindex [dict get $worst $island] 1])"
}

# write the bad copy
write_db $::env(SPARE_BAD_TO)
puts "spare bad: wrote $::env(SPARE_BAD_TO)"
