# Hand-off views of one level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need {path} {
    if {![file readable $path]} {
        puts "handoff: ERROR missing $path"
        exit 1
    }
    return $path
}

set design [setting HANDOFF_DESIGN]
set step [setting HANDOFF_STEP]
set kit [setting HANDOFF_KIT]
set database [need [setting HANDOFF_DB]]
set out_dir [setting HANDOFF_DIR]
set work_dir [setting HANDOFF_WORK]
set lib_dir $kit/lib/NLDM
file mkdir $out_dir $work_dir

# Liberty of one corner: the kit's cells at three thresholds, the LVT flops, then the SRAM or the partition.
proc corner_libraries {corner} {
    global lib_dir design
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    if {$design eq "mrtf_top"} {
        lappend files [setting HANDOFF_PARTITION_DIR]/mrtf_lane_$corner.lib
    } else {
        lappend files $lib_dir/fakeram_256x64.lib
    }
    foreach file $files { need $file }
    return $files
}

proc report_slack {label args} {
    puts [format "handoff: %s setup %.1f ps, hold %.1f ps" $label \
        [worst_slack -max {*}$args] [worst_slack -min {*}$args]]
}

# layout views
if {$step eq "layout"} {
    read_db $database
    foreach file [corner_libraries SS] { read_liberty $file }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # write the abstract
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "handoff: wrote $design.lef"

    # sort the masters in use
    # Fill and taps have no Liberty and stay out of the timing netlist. The supply netlist keeps the taps,
    # because they tie the wells, and leaves out only the fill, which holds no device.
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    set fill {}
    dict for {name master} $masters {
        if {[llength [get_lib_cells -quiet */$name]]} { continue }
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            puts "handoff: ERROR $name has neither a Liberty view nor a physical-only class"
            exit 1
        }
        lappend physical $name
        if {[string match FILLER* $name]} { lappend fill $name }
    }
    puts "handoff: [dict size $masters] masters, left out of the timing netlist: [lsort $physical]"

    # write the netlists
    write_verilog -remove_cells $physical $out_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill $out_dir/${design}_pg.v
    puts "handoff: wrote $design.v and ${design}_pg.v"

    # find each port's edge and place
    set die [$block getDieArea]
    set rows {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend boxes $box }
        }
        set direction [string tolower [$bterm getIoType]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
            lappend supplies [format "%-12s %-8s %-8s %d shapes" [$bterm getName] $direction [join $layers ,] \
                [llength $boxes]]
            continue
        }
        if {[llength $boxes] != 1} {
            puts "handoff: ERROR port [$bterm getName] has [llength $boxes] pin shapes"
            exit 1
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        if {[dict get $gaps $edge] != 0} {
            puts "handoff: ERROR port [$bterm getName] does not reach the die edge"
            exit 1
        }
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend rows [list [lsearch {south east north west} $edge] $along $edge [$bterm getName] $direction \
            [[$box getTechLayer] getName] $x $y]
    }

    # write the pin order
    set file [open $out_dir/${design}_pins.txt w]
    puts $file "# $design pin order"
    puts $file [format "# die %.3f by %.3f um, pin centres in um" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $file "# index counts from the west end of the south and north edges"
    puts $file "# and from the south end of the west and east edges"
    puts $file [format "# %-6s %5s %-28s %-8s %-6s %10s %10s" edge index port direction layer x y]
    set index 0
    set last ""
    set counts {}
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
        lassign $row rank along edge name direction layer x y
        if {$edge ne $last} { set index 0 }
        set last $edge
        dict incr counts $edge
        puts $file [format "%-8s %5d %-28s %-8s %-6s %10.3f %10.3f" $edge $index $name $direction $layer \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
    puts $file "# supplies"
    foreach line $supplies { puts $file "# $line" }
    close $file
    puts "handoff: wrote ${design}_pins.txt, signal pins $counts, supplies [llength $supplies]"
    puts "handoff: $design layout done"
    exit 0
}

# parasitics
# The kit has one set of extraction rules, which serves every corner, so the layout is extracted once and
# the same parasitics are written for SS, TT and FF.
if {$step eq "parasitics"} {
    read_db $database

    # read the layer RC after the Liberty
    # The layer RC is given in the units that the Liberty sets, and the extraction takes the via resistance
    # from it. Read before any Liberty, it halved the partition's extracted resistance.
    foreach file [corner_libraries SS] { read_liberty $file }
    source [need $kit/setRC.tcl]

    # extract the routed wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need $kit/rcx_patterns.rules]
    set spef $work_dir/$design.spef
    write_spef $spef

    # note the one set of rules in each file
    set file [open $spef]
    set text [read $file]
    close $file
    set note "// The kit has one set of extraction rules, so the SS, TT and FF files hold the same parasitics."
    set text [regsub {\n(\*L_UNIT[^\n]*\n)} $text "\n\\1$note\n"]
    foreach corner {SS TT FF} {
        set file [open $out_dir/${design}_$corner.spef w]
        puts -nonewline $file $text
        close $file
    }
    file delete $spef
    puts "handoff: wrote ${design}_SS.spef, _TT.spef and _FF.spef"
    puts "handoff: $design parasitics done"
    exit 0
}

# stand-alone constraints of one mode
# The project's constraints take their port budgets from the mean clock arrival of this layout. They are
# read at all three corners at once, so that the register chosen as reference lies near the mean at every
# corner, and written out with that register named.
if {$step eq "constraints"} {
    set mode [setting HANDOFF_MODE]
    set sdc [need [setting HANDOFF_SDC_DIR]/${design}_$mode.sdc]
    read_db $database

    # read the three corners
    # The SRAM's one view is read again under a library name of each corner, as the layout stages do, to
    # avoid a second library of the same name.
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach file [corner_libraries $corner] {
            if {$corner ne "SS" && [file tail $file] eq "fakeram_256x64.lib"} {
                set source [open $file]
                set text [read $source]
                close $source
                set file $work_dir/fakeram_256x64_$corner.lib
                set copy [open $file w]
                puts -nonewline $copy \
                    [regsub {library\s*\(\s*fakeram_256x64\s*\)} $text "library(fakeram_256x64_$corner)"]
                close $copy
            }
            read_liberty -corner $corner $file
        }
    }

    # resolve the budgets on the extracted layout
    set spef [need $out_dir/${design}_SS.spef]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set clock [get_name [lindex [all_clocks] 0]]
    set means [lmap corner {SS TT FF} { format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner] }]
    puts "handoff: $mode mean arrival of $clock at the registers: [join $means {, }]"

    # choose the reference register
    # An STA that holds a clock gate's test enable at 1, as shift does, passes no clock edge through the
    # gate and drops every budget counted from a register behind it. The reference is therefore the
    # register nearest the mean at every corner among those with no clock gate on their clock path,
    # macros aside.
    if {[info commands ::clock_arrival::sinks] eq ""} {
        puts "handoff: ERROR the constraints did not bring the register arrivals of the sign-off command"
        exit 1
    }
    set sinks [::clock_arrival::sinks $clock]
    set block [ord::get_db_block]
    set ranked {}
    dict for {pin time} [dict get $sinks SS] {
        if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} { continue }
        set off 0.0
        dict for {corner pins} $sinks {
            set off [expr {max($off, abs([dict get $pins $pin] - [::clock_arrival::mean $pins]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    set reference ""
    foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
        lassign $entry off name pin
        set gated 0
        foreach cell [get_fanin -to [get_nets -of_objects $pin] -flat -only_cells] {
            if {[get_full_name $cell] eq ""} { continue }
            set master [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
            if {[get_property $master is_clock_gate]} { set gated 1 }
        }
        if {!$gated} {
            set reference $name
            break
        }
    }
    if {$reference eq ""} {
        puts "handoff: ERROR every register of $clock is behind a clock gate"
        exit 1
    }
    puts [format "handoff: %s reference %s, %.1f ps from the mean at worst" $mode $reference $off]

    # write the constraints as they stand
    set raw $work_dir/${design}_$mode.raw.sdc
    write_sdc $raw
    set source [open $raw]
    set lines [split [read $source] "\n"]
    close $source

    # Drop the library of each driving cell and SRAM derate, which names one corner's file, so that the
    # constraints read at every corner.
    set seen {}
    set body {}
    foreach line $lines {
        if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} { continue }
        regsub {\-library \S+ } $line {} line
        regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
        if {[string index $line 0] ne "#" && $line ne ""} {
            if {[dict exists $seen $line]} { continue }
            dict set seen $line 1
        }
        lappend body $line
    }
    set text [join $body "\n"]
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> resolved]} {
        puts "handoff: ERROR the written constraints have no reference pin"
        exit 1
    }
    set text [string map [list "-reference_pin \[get_pins {$resolved}\]" \
        "-reference_pin \[get_pins {$reference}\]"] $text]
    foreach word {signoff at_mean_arrival mean_clock_arrival clock_arrival sdc.tcl} {
        if {[string first $word $text] >= 0} {
            puts "handoff: ERROR the written constraints still name $word"
            exit 1
        }
    }
    set file [open $out_dir/${design}_$mode.sdc w]
    puts $file "# $design, mode $mode, for the final layout"
    puts $file "# Port budgets count from the clock pin of $reference, the ungated register"
    puts $file [format "# nearest the mean arrival of %s at every corner (%s), %.1f ps from it at worst." \
        $clock [join $means {, }] $off]
    puts $file "# Clocks are propagated."
    puts -nonewline $file $text
    close $file
    puts "handoff: wrote ${design}_$mode.sdc, budgets counted from $reference"
    if {$resolved ne $reference} {
        puts "handoff: $resolved, which the sign-off command chose, is behind a clock gate"
    }

    # time the layout under the project's constraints
    # The loads that the constraints set are timed only once the parasitics are read again.
    read_spef $spef
    foreach corner {SS TT FF} { report_slack "$mode $corner (project constraints)" -corner $corner }
    puts "handoff: $design constraints $mode done"
    exit 0
}

# timing view of one corner
# Each corner is a session of its own, because with several corners loaded every view takes the slow
# corner's clock-to-output.
if {$step eq "corner"} {
    set corner [setting HANDOFF_CORNER]
    set libraries [corner_libraries $corner]
    foreach file $libraries { read_liberty $file }
    set list [open $work_dir/libraries_$corner.txt w]
    puts $list [join $libraries "\n"]
    close $list
    read_db $database

    # read the func constraints without the port drivers
    # write_timing_model counts a port's driving cell into every arc, so the view is made from a copy of
    # the stand-alone func constraints without set_driving_cell.
    set source [open [need $out_dir/${design}_func.sdc]]
    set view_sdc $work_dir/${design}_view_$corner.sdc
    set copy [open $view_sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell*" $line]} { puts $copy $line }
    }
    close $source
    close $copy
    read_sdc $view_sdc
    read_spef [need $out_dir/${design}_$corner.spef]
    report_slack "func $corner (view constraints)"

    # measure the clock latency at the registers
    # Each register counts midway between its early and late arrival, as the port budgets do.
    set block [ord::get_db_block]
    set clock [get_name [lindex [all_clocks] 0]]
    set times {}
    set macros {}
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend macros $time
        } else {
            lappend times $time
        }
    }
    puts [format "handoff: %s latency of %s at %d registers %.1f to %.1f ps, mean %.1f" $corner $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    if {[llength $macros]} {
        puts [format "handoff: %s latency of %s at %d macro clock pins %.1f to %.1f ps" $corner $clock \
            [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    report_clock_latency -include_internal_latency -digits 1

    # write the timing view
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
    puts "handoff: wrote ${design}_$corner.lib"
    puts "handoff: $design corner $corner done"
    exit 0
}

puts "handoff: ERROR unknown step $step"
exit 1
