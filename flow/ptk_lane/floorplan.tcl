# SIZE
# The area follows from the target utilization, with the flops counted at their scan size
# and room for repair. The width keeps the top's outline at 5:1, and is never less than the
# two covariance memories side by side with their gap.
set macros [insts_of_master $macro_master]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set site_width 0.48
set row_height 3.78

set logic_area [expr {[cell_area_after_scan] * (1.0 + $repair_allowance)}]
set needed [expr {($logic_area + [macro_area]) / $target_utilization}]
set margin [expr {ceil($core_margin / $row_height) * $row_height}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]

# Width for the top's 5:1 outline: with W = lanes * (cw + 2 mx) + extra width and
# H = ch + 2 m + extra height, W = aspect * H and cw * ch = needed give a quadratic in ch.
set fixed [expr {($outline_aspect * (2 * $margin + $outline_extra_height) \
  - $outline_lanes * 2 * $margin_x - $outline_extra_width) / $outline_lanes}]
set a [expr {$outline_aspect / $outline_lanes}]
set outline_height [expr {(-$fixed + sqrt($fixed * $fixed + 4 * $a * $needed)) / (2 * $a)}]
set core_width [expr {max($needed / $outline_height, 2 * $macro_width + $macro_gap)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set least_height [expr {2 * ($macro_height + $macro_halo) + 20 * $row_height}]
set core_height [expr {max($needed / $core_width, $least_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, logic %.0f um2 with scan and repair" \
  $core_width $core_height $die_width $die_height $logic_area]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]] \
  -site CoreSite
source flow/lib/tracks.tcl

# MACROS
# The covariance memories sit on the north edge with the gap between them, and the state
# memory sits flush east on the south edge so that the west part stays free for in_* and cfg_*.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set north_y [expr {$core_y1 - $macro_height}]
set north_x [list $core_x0 [expr {$core_x1 - $macro_width}]]
foreach name $macro_north x $north_x {
  place_macro -macro_name $name -location [list $x $north_y] -orientation $orient_north -exact
}
foreach name $macro_south {
  place_macro -macro_name $name -location [list [expr {$core_x1 - $macro_width}] $core_y0] \
    -orientation $orient_south -exact
}

# HALOS
foreach inst $macros {
  $inst setPlacementStatus FIRM
  $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source scripts/place_pins.tcl
set gap_x0 [expr {$core_x0 + $macro_width}]
set gap_x1 [expr {$core_x1 - $macro_width}]
place_pin_group north $gap_x0 $gap_x1 $pins_north $pin_layers_vertical $pin_pitch_tracks
place_pin_group south $core_x0 [expr {$core_x1 - $macro_width - $macro_halo}] $pins_south \
  $pin_layers_vertical $pin_pitch_tracks

# PORT BUFFERS
# Every port that switches drives or is driven through a cell of its own
# An output's buffer drives the pin and the load outside, which the smallest buffer took
# past the slew limit, so outputs get a stronger one
buffer_ports -inputs -buffer_cell sg13g2_buf_2
buffer_ports -outputs -buffer_cell sg13g2_buf_4
keep_port_buffers
