# Partition views for the top

source flow/top/settings.tcl

set lane_db $::env(LANE_DB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# read the partition
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_corner $corner
read_liberty $lib_dir/fakeram_256x64.lib
read_db $lane_db
puts "read $lane_db at $corner"

# abstract
# The outline and pins are the same at every corner, so the SS session writes the LEF.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$lane_cell.lef
    puts "wrote $view_dir/$lane_cell.lef"
}

# constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc, so the view is made from a copy of the
# partition's SDC without set_driving_cell.
set source [open constraints/mrtf_lane_func.sdc]
set view_sdc [open $view_dir/mrtf_lane_views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
read_sdc $view_dir/mrtf_lane_views.sdc

# timing view
set_parasitics
if {[llength [get_nets -quiet -hierarchical *]] && [catch {estimate_parasitics -placement} message]} {
    puts "no placement parasitics: $message"
}
write_timing_model -library_name ${lane_cell}_$corner $view_dir/${lane_cell}_$corner.lib
puts "wrote $view_dir/${lane_cell}_$corner.lib"
