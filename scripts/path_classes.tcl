# Setup paths sorted by class
# Sourced by scripts/flat_timing.tcl and scripts/level_classes.tcl once the design is linked, read and
# constrained. report_path_classes writes every setup endpoint below a slack limit, with its class, its
# start and end, and the clock latency at both ends, and prints one line a class.

# Classes, first match wins. Names are matched with the partition's prefix (u_laneN/) taken off, and the
# side says whether the start or the end is matched. A start or end that is a port matches its port name.
set ::path_class_rules {
    scan        start {^scan_in}
    scan        end   {^scan_out}
    hash        end   {^u_hash[./]}
    bloom       any   {^u_bloom[./]|fakeram_256x64|^u_sram}
    result      end   {^(lane\d+_)?res_(valid|pass|offset)}
    result      any   {^u_result[./]|^(lane\d+_)?res_ready}
    broadcast   start {^u_broadcast[./]|^u_config[./]|^cfg_}
    prune       end   {^u_prune[./]|^skip_}
    pstat       any   {^u_pstat[./]|^pstat_}
    ingress     any   {^u_ingress[./]|^u_align[./]|^(lane\d+_)?(col\d+_|sel_)}
    keys        end   {^u_keys[./]|^u_minmax[./]}
    other       any   {.}
}

# The class of a path from its start and end names and whether it crosses a partition's edge.
proc path_class {start end} {
    set lane_start [regexp {^u_lane\d+/} $start]
    set lane_end [regexp {^u_lane\d+/} $end]
    regsub {^u_lane\d+/} $start {} start
    regsub {^u_lane\d+/} $end {} end
    set prefix [expr {$lane_start != $lane_end ? "crossing " : ""}]
    foreach {name side pattern} $::path_class_rules {
        set hit 0
        if {$side in {start any} && [regexp $pattern $start]} { set hit 1 }
        if {$side in {end any} && [regexp $pattern $end]} { set hit 1 }
        if {$hit} { return "$prefix$name" }
    }
    return "${prefix}other"
}

# The clock pin of a path's start or end register, or an empty string for a port.
proc path_clock_pin {pin} {
    set inst [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $inst]} { return "" }
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $clock_pin]} { return [get_full_name $clock_pin] }
    }
    return ""
}

# The mean clock arrival of a start or end register, or 0 for a port.
proc path_latency {latency pin} {
    set clock_pin [path_clock_pin $pin]
    if {[dict exists $latency $clock_pin]} { return [dict get $latency $clock_pin] }
    return 0.0
}

# report_path_classes FILE LIMIT_PS: every setup endpoint with less than LIMIT_PS of slack, by class.
# Slack is in the Liberty's unit (ps). The latencies are the sign-off helper's mean register arrivals, in
# seconds, printed in ps.
proc report_path_classes {file limit_ps label} {
    set latency [dict create]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        dict for {pin corners} $pins {
            dict set latency [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit_ps -sort_by_slack]
    set classes [dict create]
    set out [open $file w]
    puts $out "# slack_ps class launch_latency_ps capture_latency_ps startpoint endpoint"
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        set class [path_class $start $stop]
        set launch [path_latency $latency $start]
        set capture [path_latency $latency $stop]
        puts $out [format "%.1f\t%s\t%.1f\t%.1f\t%s\t%s" $slack $class $launch $capture $start $stop]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0 $slack $start $stop $launch $capture]
        }
        set entry [dict get $classes $class]
        lset entry 0 [expr {[lindex $entry 0] + 1}]
        if {$slack < 0} { lset entry 1 [expr {[lindex $entry 1] + 1}] }
        dict set classes $class $entry
    }
    close $out
    puts "$label: [llength $ends] setup endpoints below $limit_ps ps, by class ($file)"
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count failing slack start stop launch capture
        puts [format "$label:   %-20s %5d below, %5d failing, worst %7.1f ps (clock %.1f -> %.1f ps) %s -> %s" \
            $class $count $failing $slack $launch $capture $start $stop]
    }
}

# report_port_shares FILE: the top's share of each lane port's path, from a top input port to a partition
# pin, or from a partition pin to a top output port, read at the top with the partition's timing view.
proc report_port_shares {file label} {
    set shares [dict create]
    set out [open $file w]
    puts $out "# share_ps group start end"
    foreach {group direction pattern} {
        column_in   in  {lane*_col*_valid lane*_col*_data[*] lane*_col*_null}
        select_in   in  {lane*_sel_valid lane*_sel_mask[*] lane*_sel_dense[*] lane*_sel_rows[*] lane*_sel_first}
        ready_in    in  {lane*_res_ready}
        ready_out   out {lane*_col*_ready lane*_sel_ready}
        result_out  out {lane*_res_valid lane*_res_pass lane*_res_offset[*]}
    } {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            puts "$label: FAIL no port matches $pattern"
            continue
        }
        set worst -1e9
        set worst_path ""
        foreach port $ports {
            if {$direction eq "in"} {
                set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
            }
            foreach path $paths {
                set points [get_property $path points]
                set first [lindex $points 0]
                set last [lindex $points end]
                if {$direction eq "out"} {
                    # the partition pin is the last point inside an instance of the partition
                    foreach point $points {
                        if {[regexp {^u_lane\d+/} [get_full_name [get_property $point pin]]]} { set first $point }
                    }
                }
                set share [expr {[get_property $last arrival] - [get_property $first arrival]}]
                set from [get_full_name [get_property $first pin]]
                set to [get_full_name [get_property $last pin]]
                puts $out [format "%.1f\t%s\t%s\t%s" $share $group $from $to]
                if {$share > $worst} {
                    set worst $share
                    set worst_path "$from -> $to"
                }
            }
        }
        dict set shares $group [list $worst $worst_path]
        puts [format "$label: %-11s top share up to %6.1f ps, %s" $group $worst $worst_path]
    }
    close $out
}
