# mrtf_top STRING8 edit

# decode code 14 at both normalizers
set low_types [lmap bit {0 1 2 3} { find_register u_pstat.low_type $bit }]
set high_types [lmap bit {0 1 2 3} { find_register u_pstat.high_type $bit }]
lassign [decode_string8 low $low_types] low_select low_select_n
lassign [decode_string8 high $high_types] high_select high_select_n

# swap the page bounds
swap_bytes page_min [find_register_bits u_prune.page_min] $low_select $low_select_n
swap_bytes page_max [find_register_bits u_prune.page_max] $high_select $high_select_n

# swap the broadcast beat by the normalizer that it takes
# The beat takes the high normalizer while cfg_high is set, whose QN pin gives it inverted.
set high_beat [find_single_register u_pstat.cfg_high]
set low_beat [pin_net $high_beat QN]
set where [mean_location [list $high_beat {*}$low_types]]
set high_beat_net [add_net string8_beat_high]
set beat_select_n [add_net string8_beat_select_n]
set beat_select [add_net string8_beat_select]
add_cell string8_beat_high_inv INVx1_ASAP7_75t_L $where [list A $low_beat Y $high_beat_net]
add_cell string8_beat_select_aoi AOI22x1_ASAP7_75t_L $where \
    [list A1 $high_select A2 $high_beat_net B1 $low_select B2 $low_beat Y $beat_select_n]
add_cell string8_beat_select_inv INVx1_ASAP7_75t_L $where [list A $beat_select_n Y $beat_select]
swap_bytes beat [find_register_bits u_broadcast.source_data] $beat_select $beat_select_n

# set bit 0 of the raw beats' code
# Raw beats now carry code 15, so bit 0 of low_type is set where it was cleared. Its input was
# taken & type, and bits 1 to 3 already take ~taken | type, so the shared input is the taken term.
set type_bit0 [lindex $low_types 0]
set old_gate [net_driver [pin_net $type_bit0 D]]
set neighbour [net_driver [pin_net [lindex $low_types 1] D]]
if {![string match AND2* [[$old_gate getMaster] getName]]} {
    error "string8: low_type\[0\] is driven by [[$old_gate getMaster] getName], not an AND2"
}
set taken [lmap net [input_nets $old_gate] { if {$net ni [input_nets $neighbour]} continue; set net }]
set type_net [lmap net [input_nets $old_gate] { if {$net in [input_nets $neighbour]} continue; set net }]
if {[llength $taken] != 1 || [llength $type_net] != 1} {
    error "string8: low_type\[0\] and low_type\[1\] share [llength $taken] inputs, not one"
}
set type_bit0_d [pin_net $type_bit0 D]
set where [$old_gate getLocation]
remove_cell $old_gate
set type_n [add_net string8_raw_type_n]
add_cell string8_raw_type_inv INVx1_ASAP7_75t_L $where [list A [lindex $type_net 0] Y $type_n]
add_cell string8_raw_type_nand NAND2xp5_ASAP7_75t_L $where [list A [lindex $taken 0] B $type_n Y $type_bit0_d]

# rename the register after its new reset value
# Synthesis names a register by the value that its synchronous reset loads, and the proofs pair registers
# by name, so the bit that now loads 1 takes the name that the patched RTL's synthesis gives it.
set old_name [$type_bit0 getName]
set new_name [string map {_SDFF_PP0_ _SDFF_PP1_} $old_name]
if {$new_name eq $old_name || ![$type_bit0 rename $new_name]} {
    error "string8: $old_name could not be renamed"
}
puts "string8: low_type\[0\] takes ~taken | type, raw beats now carry code 15, renamed to $new_name"
