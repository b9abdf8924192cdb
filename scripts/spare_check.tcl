# Spare cell check

# collect failures
set failures {}
proc fail {message} {
    lappend ::failures $message
}

# read the inputs
foreach name {SPARE_CHECK_DB SPARE_CHECK_LEVEL SPARE_CHECK_TABLE SPARE_CHECK_ISLANDS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "missing input: $name is not set"
        set ::env($name) ""
    }
}
set level $::env(SPARE_CHECK_LEVEL)
if {$level ni {lane top ""}} {
    fail "unparsed input: level '$level' is neither lane nor top"
}
if {$::env(SPARE_CHECK_DB) ne "" && ![file isfile $::env(SPARE_CHECK_DB)]} {
    fail "missing input: no database $::env(SPARE_CHECK_DB)"
}
if {[llength $failures]} {
    error "spare check: FAIL [join $failures {; }]"
}

# read the list of used spares
# A metal-only fix wires some spares into the logic. The list (the first column of a table with a header
# line) names them, and only those are exempt from the tied-input and open-output rules.
set used {}
if {[info exists ::env(SPARE_CHECK_USED)] && $::env(SPARE_CHECK_USED) ne ""} {
    if {![file isfile $::env(SPARE_CHECK_USED)]} {
        error "spare check: FAIL missing input: no list of used spares $::env(SPARE_CHECK_USED)"
    }
    set source [open $::env(SPARE_CHECK_USED)]
    gets $source
    while {[gets $source line] >= 0} {
        if {[string trim $line] ne ""} {
            dict set used [lindex [split $line \t] 0] 1
        }
    }
    close $source
    if {![dict size $used]} {
        error "spare check: FAIL unparsed input: $::env(SPARE_CHECK_USED) names no spare"
    }
    puts "spare check: [dict size $used] used spares listed in $::env(SPARE_CHECK_USED)"
}

# open the database
read_db $::env(SPARE_CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne "mrtf_$level"} {
    error "spare check: FAIL unparsed input: the database holds [$block getName], not the $level level's mrtf_$level"
}
set dbu [$block getDbUnitsPerMicron]
puts "spare check: $level level, [$block getName] from $::env(SPARE_CHECK_DB)"

# list the island cells
set island_cells {
    inv   2 INVx4_ASAP7_75t_L    {A lo}
    buf   2 BUFx4_ASAP7_75t_L    {A lo}
    nand  2 NAND2x1_ASAP7_75t_L  {A hi B hi}
    nor   2 NOR2x1_ASAP7_75t_L   {A lo B lo}
    aoi   1 AOI22xp5_ASAP7_75t_L {A1 lo A2 lo B1 lo B2 lo}
    oai   1 OAI22xp5_ASAP7_75t_L {A1 hi A2 hi B1 hi B2 hi}
    xor   1 XOR2xp5_ASAP7_75t_L  {A lo B lo}
    dff   2 SDFHx1_ASAP7_75t_L   {CLK lo D lo SE lo SI lo}
    tiehi 1 TIEHIx1_ASAP7_75t_L  {H hi}
    tielo 1 TIELOx1_ASAP7_75t_L  {L lo}
}
set expected {}
foreach {function count cell pins} $island_cells {
    dict set expected $function [list $count $cell $pins]
}

# define instance helpers
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc net_name {net} {
    return [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
}

# sort spares and registers
set islands {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {[regexp {^spare_([0-9]{2,})_([a-z]+)([0-9]+)$} $name -> island]} {
            dict lappend islands $island $inst
        } else {
            fail "spare $name: unparsed name, not spare_<island>_<function><n>"
        }
    } elseif {![$master isBlock] && [regexp {^(S?DF|DHL|DLL)} [$master getName]]} {
        lappend registers $inst
    }
}
set islands [dict create {*}[lsort -stride 2 -dictionary $islands]]
set spares 0
dict for {island insts} $islands {
    incr spares [llength $insts]
}
puts "spare check: $spares spares in [dict size $islands] islands, [llength $registers] registers"
foreach name [dict keys $used] {
    if {![regexp {^spare_([0-9]+)_} $name -> island] || ![dict exists $islands $island] || \
            [lsearch -exact [lmap inst [dict get $islands $island] {$inst getName}] $name] < 0} {
        fail "used spare $name: no such spare"
    }
}
if {!$spares} {
    fail "no spares: the database has no spare_* instance"
}

# check each island
set centres {}
set reach 0
set tie_shapes 0
dict for {island insts} $islands {
    set counts {}
    set sum_x 0.0
    set sum_y 0.0
    set box {}

    # check the cells and their pins
    foreach inst $insts {
        set name [$inst getName]
        regexp {_([a-z]+)([0-9]+)$} $name -> function index
        dict incr counts $function
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set inst_box [$inst getBBox]
        if {![llength $box]} {
            set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$inst_box xMin])}] [expr {min($y0, [$inst_box yMin])}] \
                [expr {max($x1, [$inst_box xMax])}] [expr {max($y1, [$inst_box yMax])}]]
        }
        if {![$inst isDoNotTouch]} {
            fail "spare $name: no dont_touch"
        }
        if {![dict exists $expected $function]} {
            fail "spare $name: unknown function $function"
            continue
        }
        lassign [dict get $expected $function] count want pins
        if {$index >= $count} {
            fail "spare $name: numbered beyond its function's $count cells"
        }
        set cell [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $cell]} {
            fail "spare $name: $cell is not LVT"
        } elseif {$cell ne $want} {
            fail "spare $name: $cell, not $want"
        }
        set is_used [dict exists $used $name]
        set outputs 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            set on [net_name [$iterm getNet]]
            set signal_type [$mterm getSigType]
            if {$is_used && $signal_type ni {POWER GROUND}} {
                # used spare: every signal pin on a net
                if {$on eq "nothing"} {
                    fail "used spare $name: $pin is open"
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    incr outputs
                }
                continue
            }
            if {$signal_type in {POWER GROUND}} {
                set supply [expr {$signal_type eq "POWER" ? "VDD" : "VSS"}]
                if {$on ne $supply} {
                    fail "supply pin $name/$pin is on $on, not $supply"
                }
            } elseif {[dict exists $pins $pin]} {
                # input or tie output
                set tie spare_${island}_[dict get $pins $pin]
                if {$on ne $tie} {
                    fail "[string tolower [$mterm getIoType]] $name/$pin is on $on, not its island's tie net $tie"
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {$on ni [list spare_${island}_hi spare_${island}_lo]} {
                    fail "input $name/$pin is on $on, not a tie net of island $island"
                }
            } elseif {$on ne "nothing"} {
                fail "output $name/$pin is connected to $on"
            }
        }
        if {$is_used && !$outputs} {
            fail "used spare $name: no output on a net"
        }
    }

    # count the cells
    foreach {function count cell pins} $island_cells {
        set got [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        if {$got != $count} {
            fail "island $island: $got $function cells, not $count"
        }
    }
    set cells [llength $insts]
    dict set centres $island [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}] $cells $box]

    foreach tie {hi lo} {
        # check the tie net and its driver
        set net_name spare_${island}_$tie
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "island $island: no tie net $net_name"
            continue
        }
        if {![$net isDoNotTouch]} {
            fail "tie net $net_name: no dont_touch"
        }
        set drivers {}
        foreach bterm [$net getBTerms] {
            lappend drivers port:[$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend drivers $inst_name/[[$iterm getMTerm] getName]
            } elseif {![string match spare_${island}_* $inst_name]} {
                fail "tie net $net_name: reaches $inst_name/[[$iterm getMTerm] getName] outside island $island"
            }
        }
        set driver spare_${island}_tie${tie}0/[lindex [dict get $expected tie$tie] 2 0]
        if {$drivers ne [list $driver]} {
            fail "tie net $net_name: driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not $driver"
        }

        # check the tie wiring
        # An unrouted tie net leaves its inputs open, so a net without wire shapes fails.
        set wire [$net getWire]
        set shapes 0
        set high {}
        set worst 0
        if {$wire ne "NULL"} {
            lassign $box x0 y0 x1 y1
            set iterator [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                incr shapes
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {M1 M2 M3} && $layer ni $high} {
                    lappend high $layer
                }
                set worst [expr {max($worst, $x0 - [$shape xMin], $y0 - [$shape yMin], [$shape xMax] - $x1, [$shape yMax] - $y1)}]
            }
        }
        if {!$shapes} {
            fail "tie net $net_name has no wiring"
            continue
        }
        incr tie_shapes $shapes
        if {[llength $high]} {
            fail "tie net $net_name: wiring above M3, on [join $high {, }]"
        }
        set reach [expr {max($reach, $worst)}]
        if {$worst > $dbu} {
            fail "tie net $net_name: wiring [format %.3f [expr {double($worst) / $dbu}]] um outside island $island's cells, more than 1.0 um"
        }
    }
}
puts "spare check: $tie_shapes tie wiring shapes, reaching at most [format %.3f [expr {double($reach) / $dbu}]] um outside its island's cells"

# check island numbering
if {[dict size $islands]} {
    set width [string length [lindex [dict keys $islands] 0]]
    set last [tcl::mathfunc::max {*}[lmap island [dict keys $islands] {scan $island %d}]]
    for {set k 0} {$k <= $last} {incr k} {
        if {![dict exists $islands [format %0${width}d $k]]} {
            fail "island [format %0${width}d $k] is missing"
        }
    }
}

# find orphan tie nets
foreach net [$block getNets] {
    if {[regexp {^spare_([0-9]+)_(hi|lo)$} [$net getName] -> island] && ![dict exists $islands $island]} {
        fail "tie net [$net getName]: no island $island"
    }
}

# measure register reach
set served {}
set worst_of {}
set worst {0 none}
if {[dict size $centres]} {
    foreach inst $registers {
        lassign [centre $inst] x y
        set best {}
        dict for {island centre} $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $island]
            }
        }
        lassign $best distance island
        dict incr served $island
        if {![dict exists $worst_of $island] || $distance > [dict get $worst_of $island]} {
            dict set worst_of $island $distance
        }
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance [$inst getName]]
        }
        if {$distance > 20.0} {
            fail "register [$inst getName] at ([format %.3f $x], [format %.3f $y]) is [format %.2f $distance] um from the nearest island, $island, farther than 20 um"
        }
    }
    puts "spare check: worst register-to-island distance [format %.2f [lindex $worst 0]] um ([lindex $worst 1])"
}

# trace the clock fan-in
# Clock muxes and buffers pass the clock, so the trace goes back through every cell except registers,
# blocks and clock gates (ICG*). A net with a gate in its fan-in is gated, else it is ungated if a port is.
set status {}
proc clock_status {net} {
    global status
    if {[dict exists $status $net]} {
        return [dict get $status $net]
    }
    dict set status $net none
    set result none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result source
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set result gated
        } elseif {![$master isBlock] && ![regexp {^(S?DF|DHL|DLL)} [$master getName]]} {
            foreach input [$inst getITerms] {
                set mterm [$input getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$input getNet] eq "NULL"} continue
                set upstream [clock_status [$input getNet]]
                if {$upstream eq "gated" || ($upstream eq "source" && $result eq "none")} {
                    set result $upstream
                }
            }
        }
    }
    dict set status $net $result
    return $result
}

# find ungated leaf nets
set leaves {}
foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "register [$inst getName]: no clock net on a CLK pin"
        continue
    }
    dict lappend leaves [$iterm getNet] [centre $inst]
}
set ungated [dict filter $leaves script {net sinks} {expr {[clock_status $net] eq "source"}}]
puts "spare check: [dict size $leaves] leaf clock nets, [dict size $ungated] ungated"
if {[llength $registers] && ![dict size $ungated]} {
    fail "no ungated leaf clock net found"
}

# pick each island's leaf net
# The distance is taken from the island centre to the net's nearest register, where a spare flop would
# take its clock.
set nearest {}
dict for {island centre} $centres {
    lassign $centre centre_x centre_y
    set best {none -1}
    dict for {net sinks} $ungated {
        foreach sink $sinks {
            set distance [expr {abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y)}]
            if {[lindex $best 1] < 0 || $distance < [lindex $best 1]} {
                set best [list [$net getName] $distance]
            }
        }
    }
    dict set nearest $island $best
}

# write the spare table
set out [open $::env(SPARE_CHECK_TABLE) w]
puts $out "instance\tcell\tisland\tx_um\ty_um\tleaf_net[expr {[dict size $used] ? "\tuse" : ""}]"
dict for {island insts} $islands {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set box [$inst getBBox]
        set row [list [$inst getName] [[$inst getMaster] getName] $island [format %.3f [expr {double([$box xMin]) / $dbu}]] \
            [format %.3f [expr {double([$box yMin]) / $dbu}]] [lindex [dict get $nearest $island] 0]]
        if {[dict size $used]} {
            lappend row [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]
        }
        puts $out [join $row \t]
    }
}
close $out

# write the island table
set out [open $::env(SPARE_CHECK_ISLANDS) w]
puts $out "island\tx_um\ty_um\tcells\ttie_nets\tleaf_net\tleaf_um\tregisters\tworst_um"
dict for {island centre} $centres {
    lassign [dict get $nearest $island] leaf leaf_distance
    set ties [lmap tie {hi lo} {expr {[$block findNet spare_${island}_$tie] eq "NULL" ? [continue] : "spare_${island}_$tie"}}]
    set count [expr {[dict exists $served $island] ? [dict get $served $island] : 0}]
    set farthest [if {$count} {format %.2f [dict get $worst_of $island]} else {list -}]
    set leaf_distance [if {$leaf_distance < 0} {list -} else {format %.2f $leaf_distance}]
    puts $out [join [list $island [format %.3f [lindex $centre 0]] [format %.3f [lindex $centre 1]] [lindex $centre 2] \
        [join $ties ,] $leaf $leaf_distance $count $farthest] \t]
}
close $out
puts "spare check: wrote $::env(SPARE_CHECK_TABLE) and $::env(SPARE_CHECK_ISLANDS)"

# report the verdict
if {[llength $failures]} {
    foreach message $failures {
        puts "spare check: FAIL $message"
    }
    error "spare check: FAIL, [llength $failures] failures"
}
puts "spare check: PASS $spares spares[expr {[dict size $used] ? " ([dict size $used] used)" : ""}] in [dict size $islands] islands, every register within 20 um (worst [format %.2f [lindex $worst 0]] um), ties and wiring clean"
