# Top power grid

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/1_floorplan.odb
read_sdc constraints/mrtf_top_func.sdc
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
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition grid
define_pdn_grid -name lanes -macro -cells $lane_cell -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

stage_done 2_pdn
