# DESIGN
set design ptk_top
set sdc_func constraints/ptk_top.func.sdc
set sdc_shift constraints/ptk_top.shift.sdc
set clock_port_names {core_clk smp_clk ring_clk}

# FLOORPLAN
set site_width 0.48
set row_height 3.78
set lane_master ptk_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}   ;# west to east
set lane_orient R0
set lane_halo 2.0
set channel 40.0                  ;# between neighbouring lanes, wires only
# Every bus between the south strip's centre and the lanes passes the band over the settings
# memories' pin edge. At 250 um that band was 58 um tall and the global route overflowed in it.
set south_strip 300.0
set north_strip 80.0
set core_margin 20.0
set target_utilization 0.82       ;# cells and blocks over the core, lanes included
set utilization_tolerance 0.04
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_halo 10.0
set macro_north {}
set macro_south {u_set0.u_macro u_set1.u_macro}
set orient_north R0
set orient_south MX               ;# pins face north into the dealer's band
set sample_gap 200.0              ;# between the settings macros, for the sample pins and input stage

# PINS
set pins_north {m_axis_* ring_* core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
set pins_south {s_axis_* smp_clk smp_rst_n}
set pins_east {}
set pins_west {}
set pin_layers_vertical {Metal2 Metal4}
set pin_pitch_tracks 2

# ROUTING
set signal_layers Metal1-TopMetal1
set clock_layers Metal4-Metal5
set pin_top_layer Metal4
set supply_pin_layer TopMetal2

# POWER
set rail_layer Metal1
set rail_width 0.44
set core_straps {
  TopMetal1 4.0 75.6
  TopMetal2 6.0 40.0
}
set strip_strap_width 1.2         ;# Metal5, midway between two rails
set strip_strap_pitch 75.6
set macro_straps {
  Metal5 1.2 37.8
}
set core_connects {{Metal1 TopMetal1} {Metal5 TopMetal1} {TopMetal1 TopMetal2}}
set macro_connects {{Metal4 Metal5} {Metal5 TopMetal1}}
set lane_connects {{TopMetal1 TopMetal2}}

# SCAN
set scan_chains {
  {core_clk scan_in[8] scan_out[8]}
  {core_clk scan_in[9] scan_out[9]}
  {smp_clk scan_in[10] scan_out[10]}
  {ring_clk scan_in[11] scan_out[11]}
}
set scan_enable scan_en
# Left free behind the tree, so that the chains' shift paths get hold repair. Their own paths
# are not timed in the flow: sign-off holds them constant in each mode.
set scan_controls {scan_en test_mode}
set sync_first_stage {*_sync.stage1* *_reset.stage1*}

# PLACEMENT
set place_density 0.60
set place_seed 1

# ROUTE
# Every signal from the south strip's centre to the lanes passes the band between the settings
# memories and the lanes, which block Metal1 to Metal5. With the lane's adjustments the global
# route left 19 edges there with more wires than tracks; with these it leaves none.
set route_adjustments {Metal1 0.6 Metal2 0.45 Metal3 0.2 Metal4-Metal5 0.05}
# The clock nets are routed first, alone on Metal4 and Metal5, and the clock stage's edits get
# clock passes of their own
set clock_first_route 1
set antenna_diode sg13g2_antennanp
# The sign-off's antenna check found five nets into lane pins over the ratio (up to 265
# against 200) that the flow's own check passed at a margin of 10%
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
