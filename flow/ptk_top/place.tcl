source flow/ptk_top/session.tcl

read_db $build/1_floorplan.odb
read_sdc $sdc_func
source flow/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# FIRST PLACEMENT
# Wire length alone, enough to stitch the scan chains by location. The stitch then fixes the
# arrangement of the south strip's units. Left free, the smaller die of release 2.0 put the
# dealer's channel 2 and its FIFO west of the settings memories and the register file east
# of them, so that about 1,200 nets crossed the die's centre against about 1,110 tracks, and
# the route failed. For this placement alone, the FIFO and dealer registers of channels 0
# and 1 are held west of the memories, those of 2 and 3 east of them, and the register file,
# ring node, settings port and bank control at the centre. Only registers keep their unit's
# name, so the logic between them stays free.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [insts_of_master $macro_master]]
set west_end [expr {[[[lindex $macros 0] getBBox] xMin] - [dbu $macro_halo]}]
set east_start [expr {[[[lindex $macros end] getBBox] xMax] + [dbu $macro_halo]}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set lane_bottom [expr {[[[$block findInst [lindex $lanes 0]] getBBox] yMin] - [dbu $lane_halo]}]
set unit_reach [dbu 1300.0]       ;# about three quarters of a lane's width
set centre_reach [dbu 300.0]
set held {}
foreach {name x0 x1 patterns} [list \
    west [expr {$west_end - $unit_reach}] $west_end \
      {g_channel[0] g_channel[1] u_dealer.g_channel[0] u_dealer.g_channel[1]} \
    east $east_start [expr {$east_start + $unit_reach}] \
      {g_channel[2] g_channel[3] u_dealer.g_channel[2] u_dealer.g_channel[3]} \
    centre [expr {$west_end - $centre_reach}] $centre_x \
      {u_registers. u_ring_node. u_ring_handshake. u_settings. u_bank_control.}] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 [$core yMin] $x1 $lane_bottom
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string first $pattern $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "$name: $members registers held from [microns $x0] to [microns $x1] um"
  lappend held $region $group
}
global_placement -density $place_density -random_seed $place_seed

# The timing-driven placement below starts from here with every cell free
foreach {region group} $held {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source scripts/scan_stitch.tcl
stitch_chains $scan_chains $sync_first_stage $build/2_place.chains

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# REPAIR
# Scan enable and test mode sit under case analysis, and their trees are built all the same
estimate_parasitics -placement
repair_design -case_ports
source flow/lib/supplies.tcl

# LEGAL PLACEMENT
# Improvement moves the repair buffers apart again, so slews and setup are repaired behind it
detailed_placement
improve_placement -random_seed $place_seed
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
source flow/lib/supplies.tcl
detailed_placement
check_placement

# RESULTS
write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v

# TIMING
source flow/ptk_top/report.tcl
