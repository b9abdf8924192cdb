# Release 1.6 stage runner

# A placement stage of the partition is run with release 1.6's setup in place of the one it sources, so that
# the stage reads the new macro's views. A script that sources neither is refused.
set script $::env(LANE_STAGE_SCRIPT)
set setup $::env(LANE_SETUP)
set handle [open $script]
set text [read $handle]
close $handle
set old_line "source flow/lane_setup.tcl"
set count [regexp -all -line "^[string map {. \\.} $old_line]\$" $text]
if {$count == 1} {
    set text [regsub -line "^[string map {. \\.} $old_line]\$" $text "source $setup"]
    puts "stage: $script with $setup"
} elseif {$count == 0 && [regexp -line "^source [string map {. \\.} $setup]\$" $text]} {
    puts "stage: $script, which sources $setup"
} else {
    puts "stage: FAIL $script sources flow/lane_setup.tcl $count times and not $setup"
    exit 1
}
eval $text
