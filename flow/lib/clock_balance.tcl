source flow/lib/load.tcl
set reports [file rootname $::env(FLOW_OUT)]_reports
file mkdir $reports

# CLOCKS
source flow/$design_name/clock.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source $clock_trunk_script
trunk_recover
set lane_latency [read_lane_latency $::env(LANE_LATENCY)]
source flow/lib/route_layers.tcl
set clock_pins [clock_net_pins]

# BALANCE ON EXTRACTED WIRES
# The clock nets keep double spacing, and their nominal extraction came within 0.05 ns of
# the sign-off's flat arrivals, where the corner capacitances put them 0.13 ns late. Only the
# edited cells may move. Fill comes out first and goes back once they have places.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
set summary [trunk_balance]
foreach name [concat $::trunk_cells $::balance_edits] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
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

# REROUTE
if {$clock_first_route} {
  reroute_after_edits $clock_pins $reports/route_drc.rpt
} else {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1
}
check_antennas -report_file $reports/antenna.rpt
write_verilog [file rootname $::env(FLOW_OUT)].v
write_stage

# RESULT
extract_parasitics -for_timing -ext_model_file $rules
set file [open $reports/clock_balance.txt w]
puts $file "on the routed wires before the balance, with the edits timed in place:"
foreach line $summary {
  puts $file "  $line"
}
puts $file "routed again:"
foreach corner {slow fast} {
  set pins [lane_pin_arrivals $corner]
  set lane [expr {[mean $pins] + [dict get $::lane_latency $corner]}]
  lassign [arrival_range [top_flop_pins] $corner] earliest latest
  puts $file [format "  %s: lane pins %.3f to %.3f ns, lane flops at %.3f ns, top flops %.3f to %.3f ns" \
    $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $lane $earliest $latest]
}
close $file
source flow/lib/route_report.tcl
puts [read [open $reports/clock_balance.txt]]
