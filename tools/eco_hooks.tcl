# Router hooks of the ECO
# The ECO stages of both levels call this proc for the repair that uses the router's own options, so that
# another router needs only its own copy of this file.

# repair setup and hold in place
# Logic is not rebuilt, registers are not copied and cells stay where they are, so that the changes are
# sizes and buffers and the clock tree is left alone. Hold pads only the ends under its margin, because
# the router otherwise pads every end that meets hold narrowly, 942 buffers in the partition.
proc repair_in_place {setup_margin hold_margin} {
    set keep {-skip_remap -copy_registers off -skip_cell_moves}
    repair_timing -setup -setup_margin $setup_margin {*}$keep
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$keep
    repair_timing -setup -setup_margin $setup_margin {*}$keep
}
