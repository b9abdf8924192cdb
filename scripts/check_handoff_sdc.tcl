# Hand-off constraints check

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sdc check: FAIL setting $name is not given"
        exit 2
    }
    return $::env($name)
}

set design [setting CHECK_DESIGN]
set corner [setting CHECK_CORNER]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set libraries [setting CHECK_LIBRARIES]
set sdc [setting CHECK_SDC]
set label "sdc check [file tail $sdc] $corner"
set passed 0
set failed 0

# Run a step with the tool's messages caught, and fail it on any error or warning among them.
proc step {name script} {
    global passed failed
    sta::redirect_string_begin
    set error [catch {uplevel #0 $script} result]
    set text [sta::redirect_string_end]
    set problems [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
    if {$error} { lappend problems $result }
    if {[llength $problems]} {
        puts "check $name: FAIL"
        foreach line [lrange $problems 0 9] { puts "    $line" }
        if {[llength $problems] > 10} { puts "    and [expr {[llength $problems] - 10}] more" }
        incr failed
        return 0
    }
    puts "check $name: PASS"
    incr passed
    return 1
}

proc finish {} {
    global label passed failed
    puts "$label: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# check the inputs
foreach file [list $libraries $netlist $sdc $spef] {
    if {![file readable $file]} {
        puts "check inputs: FAIL, missing $file"
        incr failed
    }
}
if {$failed} { finish }

# read the Liberty
# The kit's own Liberty warns of groups that it takes as it can, which is no fault of the constraints.
set list [open $libraries]
set files [split [string trim [read $list]] "\n"]
close $list
foreach file $files {
    if {![file readable $file]} {
        puts "check liberty: FAIL missing $file"
        incr failed
        finish
    }
    read_liberty $file
}
puts "sdc check: read [llength $files] Liberty files at $corner"

# link the netlist
if {![step "netlist $netlist" [list read_verilog $netlist]]} { finish }
if {![step "link $design" [list link_design $design]]} { finish }

# read the constraints, with nothing of the sign-off command loaded
set text [read [set file [open $sdc]]]
close $file
set names [regexp -all -inline {signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl} $text]
if {[llength $names]} {
    puts "check names: FAIL, $sdc names [lsort -unique $names]"
    incr failed
    finish
}
puts "check names: PASS"
incr passed
if {![step "constraints $sdc" [list read_sdc $sdc]]} { finish }

# read the parasitics and time the mode
# The parasitics come after the constraints, so that the loads that these set are timed.
if {![step "parasitics $spef" [list read_spef $spef]]} { finish }
puts [format "sdc check: %s at %s setup %.1f ps, hold %.1f ps" [file tail $sdc] $corner \
    [worst_slack -max] [worst_slack -min]]

# see a clock edge at each reference pin
# A budget counted from a pin that no clock edge reaches is dropped without a word.
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $name -> name
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "check reference $name: FAIL, no clock edge arrives ($arrival)"
        incr failed
    } else {
        puts [format "check reference %s: PASS, clock at %.1f ps" $name $arrival]
        incr passed
    }
}

finish
