# Top floorplan

source flow/top/settings.tcl

# read the design
read_technology
read_corner SS
read_verilog $build_dir/synth.v
link_design mrtf_top
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics
bar_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lane_master [[ord::get_db] findMaster $lane_cell]

# sizes
set pin_pitch 0.172
set channel 12.0
set south_strip 6.0
set aspect 2.2
set row_height 0.27
set site_width 0.054
# Partition corners sit on a 0.192 um grid, a common multiple of the M4 to M7 track pitches, so that the
# partition's pins lie on the top's tracks.
set grid 0.192
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_pins [llength [get_ports lane0_*]]

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# derive the outline
# A column holds one partition and one channel and spans the pins of two lanes. The back row is shifted east
# by one lane span, so each back-row lane stands over the east half of the front partition beside it.
set lane_span [snap_down [expr {($lane_width + $channel) / 2.0}] $grid]
set column [expr {2.0 * $lane_span}]
set channel_x [expr {$column - $lane_width}]
set front_y [snap_up $south_strip $grid]
set back_y [snap_down [expr {$front_y + $lane_height + $channel}] $grid]
set channel_y [expr {$back_y - $front_y - $lane_height}]
# The die spans seven lane spans, lane 7's partition and a channel east of it. The front row's east region
# beside lane 6 holds the top logic above the page-statistics and skip pins.
set need_width [expr {($lanes - 1) * $lane_span + $lane_width + $channel}]
set need_height [expr {$back_y + $lane_height}]
set die_width [snap_down $need_width $site_width]
set die_height [snap_up [expr {max($need_height, $die_width / $aspect)}] $row_height]
set south_pins [expr {$lanes * $lane_pins + [llength [get_ports {pstat_* skip_*}]]}]

puts [format "partition %.3f x %.3f um, %d pins a lane" $lane_width $lane_height $lane_pins]
puts [format "lane span %.3f um, column %.3f um" $lane_span $column]
puts [format "channels %.3f um between partitions, %.3f um between rows" $channel_x $channel_y]
puts [format "die %.3f x %.3f um, aspect %.3f, %d south pins" $die_width $die_height [expr {$die_width / $die_height}] $south_pins]
if {$channel_x > $channel + 1e-6 || $channel_y > $channel + 1e-6 || $channel_x < 0 || $channel_y < 0} {
    error "channel outside 0 to $channel um"
}
if {($lane_pins - 0.5) * $pin_pitch > $lane_span} {
    error "a lane's pins do not fit its span of $lane_span um"
}
if {$lanes * $lane_span + ($south_pins - $lanes * $lane_pins) * $pin_pitch > $die_width} {
    error "the south pins do not fit the die"
}

# The rows start one row above the die's south edge. The grid's M5 straps stop short of the south pins on
# M5, so an edge rail under the pins would reach no strap; the pins are 0.12 um deep, which lets every
# strap reach the rail at 0.27 um.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0.27 $die_width $die_height] -site $site
source $installed_dir/openRoad/make_tracks.tcl

# place the partitions
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x [expr {$lane * $lane_span}]
    set y [expr {$lane % 2 ? $back_y : $front_y}]
    place_macro -macro_name u_lane$lane -location [list $x $y] -orientation R0 -exact
    [$block findInst u_lane$lane] setPlacementStatus FIRM
    puts [format "u_lane%d at %.3f %.3f" $lane $x $y]
}

# rows and taps
# The halo keeps rows and cells off the partition edges, where the top's wires meet the partition pins.
set halo_x 1.08
set halo_y 0.54
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
    }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# south pins
# Each lane's pins stand exactly under its partition's pins, which lie on M5 tracks, and the page-statistics
# and skip pins on the M5 track nearest their slot. The back row's signals rise to M7 over the front partition
# only after their port buffers. Every pin lies wholly inside the die, because the router takes neither a pin
# off its track nor one across the die's edge.
set m5_offset 0.012
set m5_pitch 0.048
proc on_track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

proc lane_pin_order {prefix} {
    set names {}
    foreach column {0 1 2 3} {
        lappend names ${prefix}col${column}_valid
        for {set bit 0} {$bit < 64} {incr bit} { lappend names "${prefix}col${column}_data\[$bit\]" }
        lappend names ${prefix}col${column}_null ${prefix}col${column}_ready
    }
    lappend names ${prefix}sel_valid
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "${prefix}sel_mask\[$bit\]" }
    for {set bit 0} {$bit < 4} {incr bit} { lappend names "${prefix}sel_dense\[$bit\]" }
    for {set bit 0} {$bit < 6} {incr bit} { lappend names "${prefix}sel_rows\[$bit\]" }
    lappend names ${prefix}sel_first ${prefix}sel_ready ${prefix}res_valid ${prefix}res_pass
    for {set bit 0} {$bit < 16} {incr bit} { lappend names "${prefix}res_offset\[$bit\]" }
    lappend names ${prefix}res_ready
    return $names
}

# Take a partition pin's x from its LEF where it lies on the south edge, so that the top's pin meets it straight.
proc lane_pin_x {master name index} {
    global pin_pitch dbu m5_offset m5_pitch
    set mterm [$master findMTerm $name]
    if {$mterm ne "NULL"} {
        set box [$mterm getBBox]
        if {[$box yMin] < $dbu} {
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    return [on_track [expr {($index + 0.5) * $pin_pitch}] $m5_offset $m5_pitch]
}

set lane_pin_names [lane_pin_order ""]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set index 0
    foreach name $lane_pin_names {
        set x [expr {$lane * $lane_span + [lane_pin_x $lane_master $name $index]}]
        place_pin -pin_name lane${lane}_$name -layer M5 -location [list $x 0.060] -pin_size {0.024 0.120}
        incr index
    }
}
set x0 [expr {$lanes * $lane_span}]
set index 0
set stat_pins {pstat_valid}
for {set bit 0} {$bit < 64} {incr bit} { lappend stat_pins "pstat_data\[$bit\]" }
lappend stat_pins pstat_last pstat_ready skip_valid skip_page skip_ready
foreach name $stat_pins {
    set x [on_track [expr {$x0 + ($index + 0.5) * $pin_pitch}] $m5_offset $m5_pitch]
    place_pin -pin_name $name -layer M5 -location [list $x 0.060] -pin_size {0.024 0.120}
    incr index
}

# west pins
# Clock, reset and scan enter the back row's west end, where the clock mux, the reset synchronizer and the
# scan entry stand.
set west_pins {clk scan_clk rst_n scan_mode scan_en}
set chain_count [expr {8 * $lanes + 4}]
for {set bit 0} {$bit < $chain_count} {incr bit} { lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
# Each pin stands on the M4 track nearest the middle of its row, clear of the via stacks that join the rails
# to the first M5 straps at the west edge.
set west_low [expr {$back_y + 2.0}]
set west_step [snap_down [expr {($die_height - 2.0 - $west_low) / [llength $west_pins]}] 0.192]
set index 0
foreach name $west_pins {
    set row [expr {floor(($west_low + $index * $west_step) / $row_height)}]
    set y [on_track [expr {($row + 0.5) * $row_height}] 0.012 0.048]
    place_pin -pin_name $name -layer M4 -location [list 0.120 $y] -pin_size {0.240 0.024}
    incr index
}

# check
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
puts "ports without a pin: $unplaced"
report_design_area

stage_done 1_floorplan
