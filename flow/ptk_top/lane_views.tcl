# LANE VIEWS FROM THE ROUTED LANE
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(LANE_VIEW_CORNER)
set mode [expr {[info exists ::env(LANE_VIEW_MODE)] ? $::env(LANE_VIEW_MODE) : "func"}]
set out $::env(LANE_VIEW_DIR)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# The same technology and cell views as the lane's own flow, whose vias the DEF names
read_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef"}]
read_lef [expr {[info exists ::env(CELL_LEF)] ? $::env(CELL_LEF) : "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"}]
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_def $::env(LANE_DEF)

# Views are written without the port drivers: write_timing_model would count the
# driving cell into every arc and the top would then see too much delay.
# The functional views keep the names that the top's flow reads.
set view [expr {$mode eq "func" ? "ptk_lane_$corner" : "ptk_lane_${mode}_$corner"}]
set source [open $::env(LANE_SDC)]
set text [read $source]
close $source
set filtered [file join $out $view.views.sdc]
set sink [open $filtered w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} { puts $sink $line }
}
close $sink
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# The top derates the lane's arcs with its own grade, so the views carry none
unset_timing_derate

# Each corner's parasitics, as the hand-off gives them (the slow corner's wires at maximum RC
# and the fast corner's at minimum RC), or the nominal extraction for the top's own stages
if {[info exists ::env(LANE_SPEF)]} {
  read_spef $::env(LANE_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}
write_timing_model -library_name $view -cell_name ptk_lane $out/$view.lib

# The lane routes Metal1 to Metal5 everywhere, so those layers are blocked whole. Its
# TopMetal1 holds only the supply straps, which are its pins, so the blockage that the
# abstract also draws on TopMetal1 is taken out: the top routes signals over the lanes there.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ptk_lane.lef
  set lef_file [open $out/ptk_lane.lef]
  set lef [read $lef_file]
  close $lef_file
  set open_lef [regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $lef "\n"]
  if {$open_lef eq $lef} {
    error "lane views: no TopMetal1 blockage found in the abstract"
  }
  set lef_file [open $out/ptk_lane.lef w]
  puts -nonewline $lef_file $open_lef
  close $lef_file
}
