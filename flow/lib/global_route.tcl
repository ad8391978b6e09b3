source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports

# CLOCKS
# The stage starts from a built tree, so the clocks are propagated and the port budgets
# count from the tree's mean arrival, as in the tree stage.
source flow/$design_name/clock.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}
block_hold_uncertainty $block_hold_uncertainty
if {[info exists block_setup_uncertainty]} {
  block_setup_uncertainty $block_setup_uncertainty
}

# LAYER ADJUSTMENTS
source flow/lib/route_layers.tcl
adjust_route_layers

# ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING ON ROUTED ESTIMATES
# Standard cells only, without memories
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc write_slacks {channel label} {
  foreach corner {slow fast} {
    puts $channel [format "%s, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

estimate_parasitics -global_routing
set summary [open $reports/timing.txt w]
write_slacks $summary "global route"

# REPAIR ON ROUTED ESTIMATES
# Wires on the routes take about twice the time that the placement estimate gave on the
# long paths, so setup is repaired here, and hold after it with the memories' margin.
if {![info exists route_setup_margin]} {
  set route_setup_margin 0.0
}
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
puts $summary "repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
source flow/lib/supplies.tcl
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_slacks $summary "after repair"
puts $summary [format "cell area %.0f um2" [cell_area]]
close $summary
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# CLOCK NET LAYERS
set rule_nets {}
set leaf_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  } else {
    lappend leaf_nets [$net getName]
  }
}
report_wire_length -net $rule_nets -global_route -verbose > $reports/clock_wires.txt
report_wire_length -net $leaf_nets -global_route -verbose > $reports/leaf_wires.txt
report_wire_length -summary -global_route > $reports/wires.txt
write_guides [file rootname $::env(FLOW_OUT)].guide
puts [read [open $reports/timing.txt]]

write_stage
