# mrtf_lane floorplan
source flow/lane_setup.tcl

read_physical
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_dir/mrtf_lane_flow.sdc
set_layout_rc
set_dont_use $barred_cells
set block [ord::get_db_block]

# measure the netlist
set srams {}
set cell_area 0.0
set flops 0
set scan_growth 0.0
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        incr flops
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# derive the core height
# Core width is the partition's 113.2 um. The standard-cell area after placement is the
# synthesized area plus the growth of the scan flops, times the growth that run 4 measured
# from there to placement with hold and port buffers, repair and taps (3,176 um2 placed
# from 2,936 um2, 1.082). At 52% over the core less the SRAMs this gives the height,
# rounded up to a pair of rows.
set core_width 113.2
set utilization 0.52
set placed_area [expr {($cell_area + $scan_growth) * 1.082}]
set row_pair 0.54
set core_height [expr {ceil(($placed_area / $utilization + $sram_area) / $core_width / $row_pair) * $row_pair}]
# keep a given outline
# A speed grade drops into release 1.0's place in the chip, so it keeps release 1.0's core height whatever its
# own netlist would give.
if {[info exists ::env(LANE_CORE_HEIGHT)]} {
    set core_height $::env(LANE_CORE_HEIGHT)
}
puts [format "floorplan: cells %.1f um2, %d flops (+%.1f um2 scan)" $cell_area $flops $scan_growth]
puts [format "floorplan: placed estimate %.1f um2, SRAMs %.1f um2, core %.1f x %.2f um" \
    $placed_area $sram_area $core_width $core_height]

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
# The fakeram pins all lie on the M4 west edge (read data low, write data above, address
# and controls at the top). Each column holds slice s of both groups, so the two SRAMs that
# share write data stand one above the other. Columns 0 and 2 are mirrored (MY) to face
# columns 1 and 3 across a shared channel, which holds the slice compares and the hold
# buffers of four SRAMs. Group 1 above is also flipped (MX), so the address, control and
# write-data pins of both groups meet at the row boundary and the read data leaves at the
# outer ends. The backs of columns 1 and 2 abut, and column 3 is flush with the east edge.
set channel 9.72
set site_width 0.054
set row_height 0.27
set block_width [expr {4 * $sram_width + 2 * $channel}]
set east_edge [expr {floor($core_width / $site_width) * $site_width}]
set block_west [expr {floor(($east_edge - $block_width) / $site_width) * $site_width}]
set column_x [list $block_west \
    [expr {$block_west + $sram_width + $channel}] \
    [expr {$block_west + 2 * $sram_width + $channel}] \
    [expr {$block_west + 3 * $sram_width + 2 * $channel}]]
set group1_y [expr {floor(($core_height - $sram_height) / $row_height) * $row_height}]
set group0_y [expr {floor(($group1_y - $sram_height) / $row_height) * $row_height}]
foreach inst $srams {
    regexp {u_sram(\d)} [$inst getName] -> index
    set group [expr {$index / 4}]
    set column [expr {$index % 4}]
    set mirrored [expr {$column % 2 == 0}]
    if {$group == 0} {
        set orient [expr {$mirrored ? "MY" : "R0"}]
        set y $group0_y
    } else {
        set orient [expr {$mirrored ? "R180" : "MX"}]
        set y $group1_y
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orient
    puts "floorplan: [$inst getName] group $group column $column at [lindex $column_x $column] $y $orient"
}

# keep cells off the pin edges
# tapcell cuts the rows 0.54 um around each SRAM, which keeps cells off its edges. Beside
# each pin edge a soft blockage 2.16 um wide keeps global placement out, while repair and
# legalization may still use it. That leaves 2.16 x 42 um for five hold buffers (BUFx2,
# 0.087 um2) on each of the 74 inputs of an SRAM, 32 um2, and an open M2 to M4 path to its pins.
set halo 0.54
set keep_out 2.16
foreach inst $srams {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    if {$pins_east} {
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
# The core's M5 straps run over the SRAMs and take their M4 supply stripes by vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

save_stage 1_floorplan
write_def [stage_file 1_floorplan def]
