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

# REPAIR
# Only new and resized cells may move. Fill comes out first and goes back once the new
# cells have places.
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
source flow/$design_name/eco.tcl
detailed_placement
# The edits may have taken cells out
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
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts $summary "repair changed the cell count by $added, fill included"

# REROUTE
# With the clock nets routed first, they are held as the earlier stages left them, and the
# nets that the edits made or changed above the leaves get a clock pass of their own
if {$clock_first_route} {
  reroute_after_edits $clock_pins $reports/route_drc.rpt
} else {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1
}
check_antennas -report_file $reports/antenna.rpt
write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# RESULT
corner_parasitics $reports
foreach corner {slow fast} {
  puts $summary [format "after the repair, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary
source flow/lib/route_report.tcl
puts [read [open $reports/eco.txt]]
