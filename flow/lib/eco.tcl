source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports

# CLOCKS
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

# TIMING ON EXTRACTED WIRES
corner_parasitics $reports
set summary [open $reports/eco.txt w]
foreach corner {slow fast} {
  puts $summary [format "routed, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# REPAIR AND REROUTE
# Only new and resized cells may move. Fill comes out first and goes back once the new
# cells have places. With the clock nets routed first, they are held as the earlier stages
# left them, and the nets that the edits made or changed above the leaves get a clock pass
# of their own.
source flow/lib/route_layers.tcl
source flow/lib/repair_routed.tcl
set added [repair_routed {source flow/$design_name/eco.tcl} $reports/route_drc.rpt]
puts $summary "repair changed the cell count by $added, fill included"

# SLEW ON THE ROUTED WIRES
# The incremental route can take a new net far round congestion. At the top a net between
# two buffers 175 um apart came out 1 mm long, with 0.83 ns of slew at the slow corner
# against 0.8. Where a pin comes within a tenth of its slew limit on the extracted wires,
# the repair runs once more on them, and its edits are routed as before.
corner_parasitics $reports
if {[sta::max_slew_check_slack_limit] < 0.1} {
  puts $summary [format "routed, worst slew %.3f ns against %.3f ns" \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit]]
  set added [repair_routed {repair_design -slew_margin 20 -cap_margin 20} $reports/route_drc.rpt]
  puts $summary "slew repair on the routed wires changed the cell count by $added, fill included"
  corner_parasitics $reports
}
check_antennas -report_file $reports/antenna.rpt
write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# RESULT
foreach corner {slow fast} {
  puts $summary [format "after the repair, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary
source flow/lib/route_report.tcl
puts [read [open $reports/eco.txt]]
