# TOP VIEWS FROM THE ROUTED TOP
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set lane_views $::env(LANE_VIEWS)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macro RM_IHPSG13_1P_512x32_c2_bm_bist
set lane_view [expr {$mode eq "func" ? "ptk_lane_$corner" : "ptk_lane_${mode}_$corner"}]

# The lanes are timed by their own view of the same corner and mode
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $kit/sg13g2_sram/lef/$macro.lef
read_lef $lane_views/ptk_lane.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
read_liberty $lane_views/$lane_view.lib
read_def $::env(TOP_DEF)
read_spef $out/ptk_top_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/ptk_top.$mode.sdc
set_propagated_clock [all_clocks]

# The chip's own drivers and derates apply to the block's arcs, so the views are written with
# ideal drivers at the ports and without the grade's derates
set_drive 0 [all_inputs]
unset_timing_derate

write_timing_model -library_name ptk_top_${mode}_$corner -cell_name ptk_top $out/ptk_top_${mode}_$corner.lib

# The top blocks every layer it uses over the whole die; its supply pins are the TopMetal2
# straps
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ptk_top.lef
}
