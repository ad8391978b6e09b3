source flow/ptk_top/session.tcl

read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc $sdc_func
source flow/lib/rc.tcl

# SIZE
# The four lanes in a row with their channels set the width; the lane's height and the two
# strips set the height. The derivation is in the floorplan notes.
set db [ord::get_db]
set lane_width [microns [[$db findMaster $lane_master] getWidth]]
set lane_height [microns [[$db findMaster $lane_master] getHeight]]
set settings_width [microns [[$db findMaster $macro_master] getWidth]]
set settings_height [microns [[$db findMaster $macro_master] getHeight]]

set lane_count [llength $lanes]
# The channel is taken down to the site grid, so that no channel comes out wider than planned
set channel [snap $channel $site_width]
set core_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set south_height [expr {round($south_strip / $row_height) * $row_height}]
set core_height [expr {ceil(($south_height + $lane_height + $north_strip) / $row_height) * $row_height}]
set margin [expr {ceil($core_margin / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, lane %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height $lane_width $lane_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]] \
  -site CoreSite
source flow/lib/tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre [snap [expr {($core_x0 + $core_x1) / 2.0}] $site_width]

# LANES
# On the south strip's top edge, each on the site grid so that its pins meet the tracks
set lane_y [expr {$core_y0 + $south_height}]
set lane_top [expr {$lane_y + $lane_height}]
set lane_x {}
foreach name $lanes {
  set x [snap [expr {$core_x0 + [llength $lane_x] * ($lane_width + $channel)}] $site_width]
  lappend lane_x $x
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $lane_orient -exact
}

# SETTINGS MACROS
# Flush with the south edge on either side of the sample pins
set settings_x [list \
  [snap [expr {$centre - $sample_gap / 2.0 - $settings_width}] $site_width] \
  [snap [expr {$centre + $sample_gap / 2.0}] $site_width]]
foreach name $macro_south x $settings_x {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient_south -exact
}

# HALOS AND CHANNELS
# Rows are cut half a channel to each side of a block, so the channels between the lanes
# keep no rows: they carry wires alone, and no rail is left there without a strap.
set side [expr {$channel / 2.0}]
foreach inst [insts_of_master $lane_master] {
  $inst setPlacementStatus FIRM
  $inst setHalo [dbu $side] [dbu $lane_halo] [dbu $side] [dbu $lane_halo]
}
foreach inst [insts_of_master $macro_master] {
  $inst setPlacementStatus FIRM
  $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
cut_rows -halo_width_x [expr {$channel / 2.0}] -halo_width_y $lane_halo
foreach x $settings_x {
  create_blockage -region [list [expr {$x - $macro_halo}] $core_y0 \
    [expr {$x + $settings_width + $macro_halo}] [expr {$core_y0 + $settings_height + $macro_halo}]]
}

# PORT BUFFERS
# Every port that switches drives or is driven through a cell of its own
# An output's buffer drives the pin and the load outside, which the smallest buffer took
# past the slew limit, so outputs get a stronger one
buffer_ports -inputs -buffer_cell sg13g2_buf_2
buffer_ports -outputs -buffer_cell sg13g2_buf_4
keep_port_buffers

# PINS
# Both groups at the middle of their edge; the sample pins between the settings macros
source scripts/place_pins.tcl
set half [expr {$sample_gap / 2.0 - $macro_halo}]
place_pin_group south [expr {$centre - $half}] [expr {$centre + $half}] $pins_south \
  $pin_layers_vertical $pin_pitch_tracks
place_pin_group north [expr {$centre - 300.0}] [expr {$centre + 300.0}] $pins_north \
  $pin_layers_vertical $pin_pitch_tracks

# POWER GRID
source flow/ptk_top/pdn.tcl

# SCAN FLOPS
# Swapped in place before placement; the chains are stitched once the cells have places
source scripts/scan_swap.tcl
puts "floorplan: [swap_to_scan $scan_enable] flops swapped to their scan twins"
source flow/lib/supplies.tcl

# RESULTS
set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
