source flow/ptk_top/setup.tcl

# SESSION
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach {name value} [list \
    PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
    TECH_LEF $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    CELL_LEF $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    TOP_BUILD build/top/pnr \
    LANE_VIEWS build/top/lane_flow_views \
    TOP_NETLIST build/synth/ptk_top/ptk_top.v \
    THREADS 4] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set build $::env(TOP_BUILD)
set lane_views $::env(LANE_VIEWS)
file mkdir $build
set_thread_count $::env(THREADS)
source flow/lib/util.tcl

# LIBRARIES
# The lane is a hardened block: its abstract and timing views stand beside the memories'
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $kit/sg13g2_sram/lef/$macro_master.lef
read_lef $lane_views/ptk_lane.lef
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib
read_liberty -corner slow $lane_views/ptk_lane_slow.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib
read_liberty -corner fast $lane_views/ptk_lane_fast.lib
