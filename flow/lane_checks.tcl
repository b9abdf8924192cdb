# mrtf_lane placement checks
source flow/lane_setup.tcl
set stage [expr {[info exists ::env(LANE_STAGE)] ? $::env(LANE_STAGE) : "3_global_place"}]
set check_sdc [expr {[info exists ::env(LANE_CHECK_SDC)] ? $::env(LANE_CHECK_SDC) : "$sdc_dir/mrtf_lane_flow.sdc"}]
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# read the database and the constraints
# Every warning that read_sdc prints is kept, since a constraint that matches nothing
# only warns.
read_db [stage_file $stage odb]
set sdc_log $build_dir/checks/read_sdc.log
file mkdir $build_dir/checks
if {[catch {tee -file $sdc_log -quiet [list read_sdc $check_sdc]} message]} {
    fail "read_sdc stopped: $message"
}
set source [open $sdc_log]
set sdc_text [read $source]
close $source
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $sdc_text]
if {$unmatched} {
    fail "read_sdc printed $unmatched warnings (a constraint that matches nothing)"
    puts $sdc_text
} else {
    puts "check: PASS constraints, read_sdc printed no warning"
}

# find unconstrained endpoints
# check_setup finds unclocked registers and loops. A port without a delay is found by
# its worst path, whose slack is infinite when nothing constrains it.
set setup_log $build_dir/checks/check_setup.log
tee -file $setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set source [open $setup_log]
# Library warnings that the timer prints when it first links a corner are not findings.
set setup_text [string trim [regsub -all -line {^\[WARNING STA-1122\].*$} [read $source] ""]]
close $source
if {$setup_text ne ""} {
    fail "check_setup reports problems"
    puts $setup_text
} else {
    puts "check: PASS check_setup is clean"
}
set open_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -unconstrained -from $port]
    } else {
        set paths [find_timing_paths -unconstrained -to $port]
    }
    foreach path $paths {
        if {[get_property $path slack] eq "INF"} {
            lappend open_ports $name
        }
    }
}
if {[llength $open_ports]} {
    fail "[llength $open_ports] ports have an unconstrained path: [lrange $open_ports 0 9]"
} else {
    puts "check: PASS every port path is constrained"
}

# check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, not 8"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
puts "check: [llength $macros] macros looked at"

# check the supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            if {[$term getNet] eq "NULL"} {
                incr open_supplies
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are on no net"
} else {
    puts "check: PASS every supply pin is on a net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    } else {
        puts "check: PASS power grid $net"
    }
}

puts "lane checks at $stage: $failures failed"
if {$failures} {
    exit 1
}
