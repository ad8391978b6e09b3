# DESIGN
set design ptk_lane
set sdc_func constraints/ptk_lane.func.sdc
set sdc_shift constraints/ptk_lane.shift.sdc
set clock_port_names {core_clk}

# FLOORPLAN
set target_utilization 0.52
set utilization_tolerance 0.04
set repair_allowance 0.04         ;# buffers and sizing expected from placement repair
set core_margin 10.0

# OUTLINE
# The top places four lanes in a row between its strips, and its die must keep a 5:1
# outline, so the lane's width follows from its area and the top's strips and channels.
set outline_aspect 5.0
set outline_lanes 4
set outline_extra_width 160.0     ;# three 40 um channels and the top's two 20 um core margins
set outline_extra_height 420.0    ;# south strip 300, north strip 80 and the top's two core margins
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_gap 100.0               ;# between u_cov0 and u_cov1, for the north pins
set macro_halo 15.0
set macro_north {u_cov0.u_macro u_cov1.u_macro}
set macro_south {u_state.u_macro}
set orient_north R0               ;# pins face south into the core
set orient_south MX               ;# pins face north into the core

# PINS
set pins_north {out_* core_clk lane_rst_n scan_en test_mode scan_in* scan_out* lane_ready lane_error}
set pins_south {in_* cfg_*}
set pins_east {}
set pins_west {}
set pin_layers_vertical {Metal2 Metal4}
set pin_pitch_tracks 2

# ROUTING
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5
set pin_top_layer Metal5
set supply_pin_layer TopMetal1

# POWER
set rail_layer Metal1
set rail_width 0.44
# Metal5 straps run only over the memories: horizontal straps in the core would lie parallel
# to the Metal1 rails between them and TopMetal1, which the grid generator cannot connect.
set core_straps {
  TopMetal1 4.0 60.0
}
set macro_straps {
  Metal5 2.0 15.0
}
set core_connects {{Metal1 TopMetal1}}
set macro_connects {{Metal4 Metal5} {Metal5 TopMetal1}}

# SCAN
set scan_chains {{core_clk scan_in[0] scan_out[0]} {core_clk scan_in[1] scan_out[1]}}
set scan_enable scan_en
# Left free behind the tree, so that the chains' shift paths get hold repair. Their own paths
# are not timed in the flow: sign-off holds them constant in each mode.
set scan_controls {scan_en test_mode}
set sync_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.62
set place_seed 1

# ROUTE
# Detailed routing time grows with crowding on the lower layers. Metal1 carries the cell pins
# and the rails of every row, so it is cut as much as Metal2.
set route_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set clock_first_route 1
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
