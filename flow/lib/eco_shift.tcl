source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports

# BOTH MODES
# The shift paths from each flop to the next one's scan input get hold repair of their own.
# The functional mode is timed alongside, so that the repair keeps its bounds on the paths
# that the two modes share.
source flow/$design_name/clock.tcl
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIBS)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIBS)
foreach mode {func shift} {
  set_mode $mode
  block_hold_uncertainty $block_hold_uncertainty
}
set_mode func

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set summary [open $reports/eco.txt w]
foreach corner {slow fast slow_shift fast_shift} {
  puts $summary [format "routed, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# REPAIR
set cells_before [llength [[ord::get_db_block] getInsts]]
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
source flow/lib/route_layers.tcl
set clock_pins [clock_net_pins]
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
foreach name $locked {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_route -end_incremental
filler_placement $fill_cells
source flow/lib/supplies.tcl
puts $summary "repair changed the cell count by [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}], fill included"

# REROUTE
# With the clock nets routed first, they are held as the earlier stages left them, and the
# nets that the edits made or changed above the leaves get a clock pass of their own
if {$clock_first_route} {
  reroute_after_edits $clock_pins $reports/route_drc.rpt
} else {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1
}

# SLEW ON THE ROUTED WIRES
# The hold buffers and their route can lengthen a net as the ECO stage's edits can, and no
# later stage repairs it. At the top a net between two slew buffers came out of this stage
# at 0.84 ns against 0.8, so the ECO stage's check runs again on the extracted wires.
extract_parasitics -for_timing -ext_model_file $rules
if {[sta::max_slew_check_slack_limit] < 0.1} {
  puts $summary [format "routed, worst slew %.3f ns against %.3f ns" \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit]]
  source flow/lib/repair_routed.tcl
  set added [repair_routed {repair_design -slew_margin 20 -cap_margin 20} $reports/route_drc.rpt]
  puts $summary "slew repair on the routed wires changed the cell count by $added, fill included"
  extract_parasitics -for_timing -ext_model_file $rules
}
check_antennas -report_file $reports/antenna.rpt
write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# RESULT
foreach corner {slow fast slow_shift fast_shift} {
  puts $summary [format "after the repair, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary
source flow/lib/route_report.tcl
puts [read [open $reports/eco.txt]]
