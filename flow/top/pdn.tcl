# Top power grid

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell grid
# M7 carries signals only: the top's M9 straps reach M6 through stacked vias. The cut pitches keep the
# V6 and V8 arrays at the kit's spacing, and two columns of cuts keep each stack's M7 landing under the
# deck's widest M7 of 0.64 um (M7.W.2); a stack as wide as its 1.6 um strap was 1.39 um.
# The M9 straps alternate every 5 um, so that two straps of each rail pass under every bump pad, 5 um either
# side of its centre.
# Each M8 strap lies in a gap between two M6 pairs, more than 1.0 um from the stacks' M8 landings, since the
# deck wants 1.0 um beside an M8 edge of 1 um or more. pdngen drops a stack that it can't space from an M8
# strap: with a strap 0.2 um above the south strip's M6 pair, the strip had no stack at all. The straps sit
# 0.175 um below the middle of the gap, so that the one in the strip keeps 1.0 um from the partitions' halo,
# where pdngen would cut it.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.23
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition grid
# The core's M8 stops at every partition's halo. The partition's own M8 straps lie midway between its M6
# pairs, counted from its origin, and join the M9 straps above it across the partition.
define_pdn_grid -name lanes -macro -cells $lane_cell -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.405
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

stage_done 2_pdn
