# Keybits stage, step 1: the bits-per-key clamp rebuilt from spares

# Release 1.3 takes a field below 4 as 4. The new clamp takes 1 to 8 as they are, 0 as 4 and above 8 as
# 8, so only k bits 0 to 2 change (k3 stays the field's bit 3). With f the field and fN its register's
# QN (the register holds f):
#   k0 = NOR2(f3, f0N)
#   k1 = NOR2(f3, f1N)
#   low_set = NAND2(f1N, f0N), which is f1 | f0
#   k2 = AOI22(f3, f3, f2N, low_set), which is !f3 & (f2 | !(f1 | f0))
source flow/keybits/level.tcl
open_level $::env(KEYBITS_FROM)
set block [ord::get_db_block]

# find the registers of the change
# The database escapes the brackets of a register's name, which the search leaves out.
proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "keybits: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

set field {}
foreach bit {2 3 4 5} {
    lappend field [register "u_config.keys\[$bit\]"]
}
set k_registers {}
foreach bit {0 1 2 3} {
    lappend k_registers [register "u_keys.out_bits_per_key\[$bit\]"]
}

# the field's inverted bits, and f3 from the one inverter on f3N
set inputs {}
foreach name {f0N f1N f2N f3N} inst $field {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "keybits: [$inst getName] has no QN net"
    }
    dict set inputs $name $net
}
set inverters {}
foreach iterm [[dict get $inputs f3N] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters [$iterm getInst]
    }
}
if {[llength $inverters] != 1} {
    error "keybits: [llength $inverters] inverters on [[dict get $inputs f3N] getName]"
}
dict set inputs f3 [[[lindex $inverters 0] findITerm Y] getNet]
dict for {name net} $inputs {
    puts "keybits: $name is [$net getName]"
}

# the island nearest the registers
set sum_x 0
set sum_y 0
foreach inst [concat $field $k_registers] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set count [expr {[llength $field] + [llength $k_registers]}]
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
        set box [$inst getBBox]
        dict lappend islands $island [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
set units [$block getDbUnitsPerMicron]
set best {}
dict for {island points} $islands {
    set x 0
    set y 0
    foreach {px py} $points {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set n [expr {[llength $points] / 2}]
    set distance [expr {(abs($x / $n - $target_x) + abs($y / $n - $target_y)) / $units}]
    puts [format "keybits: island %s at %.1f um from the registers' centre" $island $distance]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $island $distance]
    }
}
set island [lindex $best 0]
puts [format "keybits: registers' centre (%.2f, %.2f) um, island %s chosen at %.1f um" \
    [expr {$target_x / $units}] [expr {$target_y / $units}] $island [lindex $best 1]]

# list the nets that the change touches, with their layers in release 1.3
set roles [list \
    f0N [dict get $inputs f0N] f1N [dict get $inputs f1N] f2N [dict get $inputs f2N] f3 [dict get $inputs f3]]
foreach bit {0 1 2 3} inst $k_registers {
    lappend roles k${bit}_old [[$inst findITerm D] getNet]
}
foreach tie {hi lo} {
    set net [$block findNet spare_${island}_$tie]
    if {$net eq "NULL"} {
        error "keybits: island $island has no tie net spare_${island}_$tie"
    }
    lappend roles tie_$tie $net
}
set touched [open $keybits_dir/touched_layers.tsv w]
puts $touched "net\trole\tpins\tlayers_1_3"
foreach {role net} $roles {
    puts $touched "[$net getName]\t$role\t[llength [$net getITerms]]\t[join [wire_layers $net] ,]"
    puts "keybits: touched $role [$net getName], [llength [$net getITerms]] pins, on [join [wire_layers $net] {, }]"
}
close $touched

# the spares of the clamp: function, output net, and the net of each input
set clamp {
    nor0  keybits_k0      {A f3 B f0N}
    nor1  keybits_k1      {A f3 B f1N}
    nand0 keybits_low_set {A f1N B f0N}
    aoi0  keybits_k2      {A1 f3 A2 f3 B1 f2N B2 keybits_low_set}
}

# free the used spares and their island's tie nets for the edit
set used {}
foreach {function output pins} $clamp {
    set inst [$block findInst spare_${island}_$function]
    if {$inst eq "NULL"} {
        error "keybits: island $island has no spare spare_${island}_$function"
    }
    $inst setDoNotTouch 0
    lappend used $inst
}
foreach tie {hi lo} {
    [$block findNet spare_${island}_$tie] setDoNotTouch 0
}

# wire the spares
set new_nets {}
foreach {function output pins} $clamp inst $used {
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
    dict set inputs $output $net
    lappend new_nets $net
    [$inst findITerm Y] connect $net
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $inputs $source]
    }
}

# move k bits 0 to 2 onto the new clamp
# An old driver that loses its last load keeps its place and inputs, with its output open.
set opened {}
set table [open $keybits_dir/used_spares.tsv w]
puts $table "instance\tcell\tisland\tfunction\toutput\tinputs\treplaces"
set old_names {}
foreach bit {0 1 2} output {keybits_k0 keybits_k1 keybits_k2} {
    set d [[lindex $k_registers $bit] findITerm D]
    set old [$d getNet]
    lappend old_names [$old getName]
    $d disconnect
    $d connect [dict get $inputs $output]
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    set replaced "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on [$old getName]"
    if {$loads == 0 && ![llength [$old getBTerms]]} {
        $driver disconnect
        lappend opened [$old getName] [[$driver getInst] getName]
        odb::dbNet_destroy $old
        puts "keybits: k$bit leaves $replaced, whose output is now open"
    } else {
        puts "keybits: k$bit leaves $replaced, which keeps $loads loads"
    }
    dict set replaces $output $replaced
}
foreach {function output pins} $clamp inst $used {
    set names {}
    foreach {pin source} $pins {
        lappend names $pin=[[dict get $inputs $source] getName]
    }
    set what [expr {[dict exists $replaces $output] ? [dict get $replaces $output] : "new"}]
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$island\t$function\t$output\t[join $names { }]\t$what"
}
close $table

# dont_touch again on the used spares and the tie nets
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach tie {hi lo} {
    [$block findNet spare_${island}_$tie] setDoNotTouch 1
}

# the nets to route: new nets, nets with other pins, and the island's tie nets
set changed [open $keybits_dir/changed_nets.txt w]
foreach net $new_nets {
    puts $changed "[$net getName] new"
}
foreach role {f0N f1N f2N f3} {
    puts $changed "[[dict get $inputs $role] getName] $role"
}
foreach bit {0 1 2} name $old_names {
    if {[$block findNet $name] ne "NULL"} {
        puts $changed "$name k${bit}_old"
    }
}
foreach tie {hi lo} {
    puts $changed "spare_${island}_$tie tie_$tie"
}
close $changed
puts "keybits: [llength $used] spares used, [llength [read_changed_nets]] nets to route, [expr {[llength $opened] / 2}] outputs opened"

save_level 1_edit
write_def $keybits_dir/1_edit.def
puts "keybits: wrote $keybits_dir/1_edit.def"
