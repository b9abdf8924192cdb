# Keybits stage: the top, release 1.3's layout read with the partition's keybits abstract

# The change lies inside the partition, so the top's database, DEF and netlist written here must equal
# release 1.3's, which make compares byte for byte.
source flow/top/settings.tcl
read_technology
read_db $::env(KEYBITS_TOP_FROM).odb
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# write the top's final views of its layout
write_db $build_dir/mrtf_top.odb
write_def $build_dir/mrtf_top.def
write_verilog -remove_cells $fillers $build_dir/mrtf_top.v
puts "keybits: wrote $build_dir/mrtf_top.odb, .def and .v from $::env(KEYBITS_TOP_FROM).odb"
