# mrtf_lane floorplan, release 1.6
source flow/wide/setup.tcl

read_physical
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_dir/mrtf_lane_flow.sdc
set_layout_rc
set_dont_use $barred_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set srams [find_srams floorplan]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# estimate the utilization
# The outline is release 1.5's. The placed area is estimated as release 1.0's floorplan does, from the
# synthesized cells, the growth of the scan flops and run 4's growth of 1.082 to placement.
set cell_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        incr flops
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set core_width 113.2
set core_height $::env(LANE_CORE_HEIGHT)
set placed_area [expr {($cell_area + $scan_growth) * 1.082}]
set free_area [expr {$core_width * $core_height - $sram_area}]
puts [format "floorplan: cells %.1f um2, %d flops (+%.1f um2 scan)" $cell_area $flops $scan_growth]
puts [format "floorplan: placed estimate %.1f um2 over %.1f um2 of core less SRAMs, %.1f%%, core %.1f x %.2f um" \
    $placed_area $free_area [expr {100.0 * $placed_area / $free_area}] $core_width $core_height]

# make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $installed_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# place the south pins
# The lane ports go west to east in the order of the interface, one every 0.172 um on M5.
set south_pins {}
foreach column {0 1 2 3} {
    lappend south_pins col${column}_valid
    for {set bit 0} {$bit < 64} {incr bit} { lappend south_pins "col${column}_data\[$bit\]" }
    lappend south_pins col${column}_null col${column}_ready
}
lappend south_pins sel_valid
for {set bit 0} {$bit < 64} {incr bit} { lappend south_pins "sel_mask\[$bit\]" }
for {set bit 0} {$bit < 4} {incr bit} { lappend south_pins "sel_dense\[$bit\]" }
for {set bit 0} {$bit < 6} {incr bit} { lappend south_pins "sel_rows\[$bit\]" }
lappend south_pins sel_first sel_ready res_valid res_pass
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "res_offset\[$bit\]" }
lappend south_pins res_ready
# Each pin goes to the M5 track nearest its slot and lies wholly inside the die, because
# the router takes neither a pin off its track nor one across the die's edge. The pins
# are 0.12 um deep, so that the M5 straps above them still reach the first rail.
set pin_pitch 0.172
set m5_offset 0.012
set m5_pitch 0.048
set x [expr {$pin_pitch / 2}]
foreach pin $south_pins {
    set track_x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $track_x 0.060] -pin_size {0.024 0.120}
    set x [expr {$x + $pin_pitch}]
}
puts "floorplan: [llength $south_pins] south pins end at [format %.3f $track_x] um"

# shorten the first row
# Under the south pins the M5 straps stop short of the ground rail at the die's edge, so
# the first row starts east of the pins, and no cell there hangs on that rail alone.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] != 0} continue
    set site [$row getSite]
    set step [$site getWidth]
    set first [expr {int(ceil(($track_x + 0.4) * $dbu / $step))}]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] - $first}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$first * $step}] 0 $orient HORIZONTAL $count $step
    puts [format "floorplan: first row starts at %.3f um" [expr {double($first * $step) / $dbu}]]
}

# place the east pins
# The channel ports sit on M4 south of the SRAMs, cfg_ first, then clock, reset and scan.
set east_pins {cfg_valid cfg_block}
for {set bit 0} {$bit < 11} {incr bit} { lappend east_pins "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 64} {incr bit} { lappend east_pins "cfg_data\[$bit\]" }
lappend east_pins rst_n clk scan_en
for {set chain 0} {$chain < 8} {incr chain} { lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
# The pins stand on every fourth M4 track, from the track at 1.020 um.
set y 1.020
foreach pin $east_pins {
    place_pin -pin_name $pin -layer M4 -location [list [expr {$core_width - 0.120}] $y] -pin_size {0.240 0.024}
    set y [expr {$y + 0.192}]
}
puts "floorplan: [llength $east_pins] east pins end at [format %.2f $y] um"

# place the SRAMs
# All pins of the macro lie on its M4 west edge (read data low, write data above, address and controls at
# the top). The two macros stand as a mirrored pair in the north-east, u_sram0 (group 0) turned MY with its
# pins east and u_sram1 (group 1) in R0 with its pins west, so both pin edges face one channel between them,
# which holds both compares, the mask bits, the write-data hold buffers and both clock gates. The channel is
# release 1.5's two compare channels together, so the block (85.94 um) is about as wide as release 1.5's
# (86.32 um) and, flush with the east edge, leaves the logic region west of it and the strip south of it
# their sizes.
set channel 19.44
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set sram_y [expr {floor(($core_height - $sram_height) / 0.27) * 0.27}]
set x [expr {double([[$block getCoreArea] xMax]) / $dbu - $sram_width}]
# Each macro is moved west until its pins lie on the M4 tracks and each pin is centred on an M5 track, so
# that the router reaches every pin on the grid. u_sram1 goes first, flush with the east edge, and u_sram0
# one channel west of it, so the channel comes out a few nm wider than 19.44 um.
foreach index {1 0} orient {R0 MY} {
    set inst [lindex $srams $index]
    if {![string match u_bloom.u_sram$index.* [$inst getName]]} {
        puts "floorplan: FAIL [$inst getName] found where u_bloom.u_sram$index was expected"
        exit 1
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
    set pin [[$inst findITerm {rd_out[0]}] getBBox]
    set west [expr {(([$pin xMin] + [$pin xMax]) / 2 - $m5_origin) % $m5_step}]
    set south [expr {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step}]
    lassign [$inst getLocation] inst_x inst_y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$inst_x - $west}] [expr {$inst_y - $south}]
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    puts [format "floorplan: %s group %d at %.3f %.3f to %.3f %.3f %s" [$inst getName] $index \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
    set x [expr {double([$box xMin]) / $dbu - $channel - $sram_width}]
}
set channel_west [[[lindex $srams 0] getBBox] xMax]
set channel_east [[[lindex $srams 1] getBBox] xMin]
puts [format "floorplan: channel %.3f um wide, block %.3f um wide, %.3f um from the core's east edge" \
    [expr {double($channel_east - $channel_west) / $dbu}] \
    [expr {double([[[lindex $srams 1] getBBox] xMax] - [[[lindex $srams 0] getBBox] xMin]) / $dbu}] \
    [expr {double([[$block getCoreArea] xMax] - [[[lindex $srams 1] getBBox] xMax]) / $dbu}]]

# check the SRAM pins against the tracks
set off_track 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($x - $m5_origin) % $m5_step != 0 || ($y - $m4_origin) % $m4_step != 0} {
            if {$off_track < 5} {
                puts [format "floorplan: %s/%s at %.3f %.3f is off the track grid" [$inst getName] \
                    [[$iterm getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
            incr off_track
        }
    }
}
if {$off_track} {
    puts "floorplan: FAIL $off_track SRAM pins off the M4 and M5 tracks"
    exit 1
}
puts "floorplan: every SRAM signal pin on an M4 track and centred on an M5 track"

# keep cells off the pin edges
# tapcell cuts the rows 0.54 um around each SRAM, which keeps cells off its edges. Beside each pin edge a
# soft blockage 2.16 um wide keeps global placement out, while repair and legalization may still use it.
# That leaves 2.16 x 84 um, 181 um2, for five hold buffers (BUFx2, 0.087 um2) on each of the 267 inputs of
# an SRAM, 116 um2, and an open M2 to M4 path to its pins.
set halo 0.54
set keep_out 2.16
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set west [expr {[$box xMax] + round($halo * $dbu)}]
        set east [expr {$west + round($keep_out * $dbu)}]
    } else {
        set east [expr {[$box xMin] - round($halo * $dbu)}]
        set west [expr {$east - round($keep_out * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]]
    $blockage setSoft
}

# insert taps
# tapcell leaves rows shorter than about 14 um without a tap, so each row segment that
# still has none gets one at its west end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
        set box [$inst getBBox]
        lappend tapped [list [$box xMin] [$box yMin]]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $tapped {
        lassign $tap tx ty
        if {$ty == [$box yMin] && $tx >= [$box xMin] && $tx < [$box xMax]} { set found 1; break }
    }
    if {$found} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "floorplan: $added taps added in short rows"

# build the power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The core's M5 straps run over the SRAMs and take their M4 supply stripes by vias of the default cut pitch,
# as in release 1.5. The strap 0.1 um inside u_sram0's back edge loses its VSS vias, since they would
# overhang the stripes' ends, and the six other VSS straps over it carry the ground.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

save_stage 1_floorplan
write_def [stage_file 1_floorplan def]
