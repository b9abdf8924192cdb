# Write a final layout as a database that the sign-off command's layout tool reads, and write it back.
# The final top DEF is the predecessor's byte for byte, so the command will not compare it with itself as
# the frozen start; it compares the start with files.odb where a configuration gives one. This script reads
# the technology, cell, SRAM and partition LEFs that the configuration lists and the final DEF, writes the
# database, then writes that database back to DEF, which frozen_odb.sh compares with the final DEF.
# Run by the open layout tool (openroad), not by the router, whose databases the command cannot read.
foreach name {FROZEN_LEFS FROZEN_DEF FROZEN_ODB FROZEN_BACK} {
    if {![info exists ::env($name)]} { error "frozen odb: $name is not set" }
}
foreach lef $::env(FROZEN_LEFS) { read_lef $lef }
read_def $::env(FROZEN_DEF)
set block [ord::get_db_block]
puts "frozen odb: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(FROZEN_ODB)
# read the database again in a fresh state, so that the DEF comes from the file and not from memory
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $::env(FROZEN_ODB)
write_def $::env(FROZEN_BACK)
puts "frozen odb: wrote $::env(FROZEN_ODB) and $::env(FROZEN_BACK)"
