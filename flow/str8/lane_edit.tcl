# mrtf_lane STRING8 edit

# swap the key words of each position
# Position j's type is KEYS bits 8+4j up at the port, which the configuration register holds at keys[7+4j]
# up, since the register leaves out the reserved bit 7.
set type_base 7
for {set position 0} {$position < 4} {incr position} {
    set types {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend types [find_register u_config.keys [expr {$type_base + 4 * $position + $bit}]]
    }
    lassign [decode_string8 key$position $types] select select_n

    set words [find_register_bits u_keys.out_words]
    set registers {}
    for {set bit 0} {$bit < 64} {incr bit} {
        dict set registers $bit [dict get $words [expr {64 * $position + $bit}]]
    }
    swap_bytes key$position $registers $select $select_n
}
