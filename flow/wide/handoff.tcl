# Release 1.6 hand-off step

# flow/handoff.tcl reads release 1.5's SRAM by name. It is run here with the name of release 1.6's SRAM in
# its place, and a partition's database must hold exactly two of them.
set old_sram fakeram_256x64
set sram fakeram7_256x256
set handle [open flow/handoff.tcl]
set text [read $handle]
close $handle
set count [regsub -all $old_sram $text $sram text]
if {$count != 5} {
    puts "handoff: ERROR flow/handoff.tcl names $old_sram $count times, not 5"
    exit 1
}

# check the SRAMs of each database that a step reads
proc check_srams {args} {
    global sram
    if {$::env(HANDOFF_DESIGN) ne "mrtf_lane"} return
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] ne $sram} {
            puts "handoff: ERROR macro [$inst getName] is a [$master getName], not a $sram"
            exit 1
        }
        incr found
    }
    if {$found != 2} {
        puts "handoff: ERROR $found SRAMs of $sram found, not 2"
        exit 1
    }
    puts "handoff: 2 SRAMs of $sram in the database"
}
trace add execution read_db leave check_srams

eval $text
