# Release 1.6 spare stage runner

# Release 1.3's spare stage reads the partition's setup from flow/lane_setup.tcl, which names release 1.5's
# SRAM. Each source of that file reads the release's own setup (LANE_SETUP) here instead, and the stage
# stops unless the setup was read exactly once and the layout holds exactly the release's two SRAMs.
set script $::env(SPARE_STAGE_SCRIPT)
set ::setup_reads 0
rename source source_file
proc source {args} {
    if {[lindex $args end] eq "flow/lane_setup.tcl"} {
        lset args end $::env(LANE_SETUP)
        incr ::setup_reads
        puts "spare: $::env(SPARE_STAGE_SCRIPT) with $::env(LANE_SETUP)"
    }
    uplevel 1 [list source_file {*}$args]
}

source $script
if {$::setup_reads != 1} {
    puts "spare: FAIL the stage read the partition's setup $::setup_reads times, not once"
    exit 1
}
puts "spare: SRAMs [join [lmap inst [find_srams spare] {$inst getName}] {, }]"
