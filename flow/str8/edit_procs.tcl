# STRING8 netlist edit procs

# Codes 14 and 15 both gave the raw value before the change, so at a register fed by a normalizer the new
# value for code 14 is the old value of the register that holds the mirrored byte. The edit therefore puts
# a two-way selection in front of each such register: its own old input, or its mirror's, chosen by a
# decode of code 14. Every edit is made by querying register names, which synthesis and layout keep.

# Return {bit instance} of the registers whose names start with PREFIX followed by [bit]. The database
# keeps the brackets of a flattened name escaped.
proc find_register_bits {prefix} {
    set found {}
    set pattern "^[string map {. \\.} $prefix]\\\\?\\\[(\\d+)\\\\?\\\]\\\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> bit]} {
            dict set found $bit $inst
        }
    }
    if {![dict size $found]} {
        error "string8: no register matches $prefix"
    }
    return $found
}

proc find_register {prefix bit} {
    set bits [find_register_bits $prefix]
    if {![dict exists $bits $bit]} {
        error "string8: no register $prefix\[$bit\]"
    }
    return [dict get $bits $bit]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "string8: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The bit of a 64-bit word that holds the same bit of the mirrored byte.
proc mirror_bit {bit} {
    expr {8 * (7 - $bit / 8) + $bit % 8}
}

# Make an instance of MASTER at LOCATION with its pins on the given nets, and count it.
proc add_cell {name master_name location connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "string8: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "string8: instance $name exists"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "string8: $master_name has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::string8_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "string8: net $name exists"
    }
    return $net
}

# The location of an instance, or the mean of several.
proc mean_location {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Decode code 14 from four type register bits, whose QN pins give the inverted bits: the code is 14 when
# bits 3 to 1 are set (their QN low) and bit 0 is clear (its QN high). Returns {select select_n}.
proc decode_string8 {label type_registers} {
    lassign [lmap inst $type_registers { pin_net $inst QN }] low0 low1 low2 low3
    set where [mean_location $type_registers]
    set upper [add_net string8_${label}_upper]
    set select [add_net string8_${label}_select]
    set select_n [add_net string8_${label}_select_n]
    add_cell string8_${label}_upper_nor NOR3x1_ASAP7_75t_L $where [list A $low1 B $low2 C $low3 Y $upper]
    add_cell string8_${label}_select_and AND2x2_ASAP7_75t_L $where [list A $upper B $low0 Y $select]
    add_cell string8_${label}_select_nand NAND2x1_ASAP7_75t_L $where [list A $upper B $low0 Y $select_n]
    list $select $select_n
}

# Put a selection in front of each of the 64 registers: its own old input where select_n is high, its
# mirror's where select is high. Every old input is read before any register is moved to its new net.
proc swap_bytes {label registers select select_n} {
    set inputs {}
    for {set bit 0} {$bit < 64} {incr bit} {
        dict set inputs $bit [pin_net [dict get $registers $bit] D]
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        set register [dict get $registers $bit]
        set own [dict get $inputs $bit]
        set mirror [dict get $inputs [mirror_bit $bit]]
        set output [add_net string8_${label}_d$bit]
        set near [list $register]
        foreach net [list $own $mirror] {
            set driver [net_driver $net]
            if {$driver ne ""} { lappend near $driver }
        }
        add_cell string8_${label}_mux$bit AO22x1_ASAP7_75t_L [mean_location $near] \
            [list A1 $select_n A2 $own B1 $select B2 $mirror Y $output]
        set d [$register findITerm D]
        $d disconnect
        $d connect $output
    }
    puts "string8: $label 64 registers take their mirror's input under code 14"
}

# Remove an instance whose output net keeps its other pins.
proc remove_cell {inst} {
    lappend ::string8_removed [$inst getName]
    odb::dbInst_destroy $inst
}

# Return the one register named NAME followed by its synthesis suffix.
proc find_single_register {name} {
    set pattern "^[string map {. \\. \[ \\\[} $name]\\\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "string8: no register $name"
}

# Return the nets on the input pins of an instance.
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
