# Keybits stage: setup and hold at the changed endpoints of a database

# KEYBITS_TIMING_DB is release 1.3's final database or the stage's, KEYBITS_TIMING_OUT the report.
source flow/keybits/level.tcl
open_level $::env(KEYBITS_TIMING_DB)
define_process_corner -ext_model_index 0 X
extract_for_timing $rules
read_modes $design $sdc_dir
extract_for_timing $rules

set source [open $keybits_dir/changed_endpoints.txt]
set names [split [string trim [read $source]] "\n"]
close $source
set out [open $::env(KEYBITS_TIMING_OUT) w]
puts $out "endpoint\tscene\tdelay\tslack_ps\tstartpoint"
foreach name $names {
    set pin [get_pins $name]
    if {$pin eq ""} {
        error "keybits: no pin $name in $::env(KEYBITS_TIMING_DB)"
    }
    foreach scene {slow fast shift_slow shift_fast} {
        foreach delay {max min} {
            set path [find_timing_paths -to $pin -scene $scene -path_delay $delay]
            if {$path eq ""} {
                error "keybits: $name is unconstrained in $scene"
            }
            puts $out [format "%s\t%s\t%s\t%.1f\t%s" $name $scene $delay \
                [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        }
    }
}
close $out
puts "keybits: wrote $::env(KEYBITS_TIMING_OUT), [llength $names] endpoints"
