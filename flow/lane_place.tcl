# mrtf_lane placement and repair
source flow/lane_setup.tcl
open_stage 4_scan_stitch

proc report_stage {label} {
    foreach corner {slow fast} {
        puts [format "place: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -max -digits 1
}

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# repair slew, load and fanout
estimate_parasitics -placement
repair_design
report_stage repair_design

# repair setup and hold
# Setup is repaired at SS. Hold is repaired at SS and FF with 10 ps to spare, which covers
# the 50 ps SRAM hold and the shift paths that the free scan_en leaves timed.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
report_stage setup_repair
repair_timing -hold -hold_margin 10
report_stage hold_repair

# legalize and check
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_stage placed
report_design_area

report_utilization "placed"

save_stage 5_place
write_def [stage_file 5_place def]
write_verilog [stage_file 5_place v]
